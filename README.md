# Firn-DDM

Firn-DDM is one slice of a probabilistic-shaping distribution dematcher for constant-composition shaped DP-64QAM. It takes 16 hard-decided amplitude labels and 16 sign bits per cycle at 1.0 GHz, deals 128-amplitude blocks to four copies of the hardened partition `dematch_partition`, rebuilds each block's data bits with arithmetic dematcher engines exactly as the transmit matcher's fixed-point arithmetic defines them, and returns them with the signs as 64-bit words at a fixed latency of 550 cycles. The top level `firn_ddm` holds the input stage, packet parser and schedule, dealer, a sign delay line in two SRAMs, the merge, memory BIST over all 14 SRAMs and the shift clock ring. It is built in ASAP7.

![Routed top level: four partitions around the spine, the sign SRAMs in orange](runs/firn_ddm_final_small.png)

Both levels are signed off in release 1.1. One `make -j2 signoff` from an empty build folder in a fresh clone of commit 14535bf took both levels to GDS and gave SIGNOFF PASS for `dematch_partition` (run R9) and for `firn_ddm` (run T15), and every project check passed on the same layouts. Nothing was resumed. `signoff/pending` is empty. The partition stands at 54.4% utilization on 16,741 um2 and the top on 89,263 um2, both within their outline goals.

## Release 1.1

Release 1.1 is commit cca26b6. The repository carries no tags, so a release is named by its commit. Its figures come from the run above, described in `runs/release_1_1.rst`. The commits from 14535bf to cca26b6 change only documents and records, and none of these is an input of a flow stage or of a sign-off, so `make signoff` at the release commit rebuilds nothing from that run.

Against release 1.0 (runs R8 and T13), release 1.1 closes the electrical miss that 1.0 left open: the top's constraints now set a slew limit of 320 ps, so the flow's repairs and sign-off's `electrical` check judge the partitions' input pins and the `scan_out` ports, and the ECO repairs slew on long nets with a buffer halfway along them. The first clean build with that change (T14) failed sign-off on clock slew at one leaf of the top's tree, and the clock stage now splits leaves whose sinks lie far apart. The partition's sign-off figures are the same as in 1.0.

The release contains:
- the RTL of both levels (frozen at f488a55), the bench, the reference model and its vector sets;
- the constraints of both levels by mode, with the written reason of every exception (`doc/constraints.rst`);
- the flow from RTL to GDS with its ECO, the sign-off configuration and the project's own checks;
- `make handoff`, which writes and reads back GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC a mode and the chain descriptions of both levels;
- the integration, test and power notes in `doc/`.

What stays open is listed under Open below. None of it fails a sign-off check.

## After release 1.1

The locked limits now take power over the bench's full-rate window. One `make -j2 signoff` from an empty build folder in a fresh clone of commit e586214 (runs R10 and T18, `runs/release_1_2_build.rst`) gave SIGNOFF PASS at both levels with the lock compared, and every own check passed: the partition at 51.10 mW and 0.336% of drop, the top at 220.56 mW and 1.587%, so the slice is at 1.92% at full-load power and 2.40% at 1.25 times it, against 3%. The targets table below still gives release 1.1's figures. The slew margin at the ports (319.7 ps at `scan_out[25]` against 320 ps), the hold padding on the label inputs and the spread of the partitions' clock entry (27.7 ps at SS) stay open, with their causes in that record.


One flow change has landed after it and is not in a clean `make signoff` run: the clock stage's split of wide leaf nets now also covers the nets that its `test_clk` split makes (`flow/firn_ddm/clock.tcl`). In T15 such a net drove the run synchronizer of the shift ring 71 um from its buffer, at 51.3 ps of clock-pin slew against 60 ps, and a trial without the broadcast rule (T16) read 60.0 ps there and failed sign-off's `clocks`. A trial of the top with the change, from T15's placement (T17), passed sign-off with 45.6 ps (`runs/release_1_1.rst`). The targets below are those of the release run, not of the current commit.

## Targets

Every figure below comes from that run: partition run R9 and top run T15, built from commit 14535bf. Timing figures that cross an SRAM rest on typical-only SRAM views and are estimates, and so are the power and IR figures, which count each SRAM at the specification's estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 16 amplitudes per cycle | 16.000 (`bench_amplitudes_per_cycle`) | sign-off `bench`, R9 and T15 |
| Latency | fixed, at most 600 cycles | 550 on every record (`bench_latency_cycles`) | sign-off `bench`, R9 and T15 |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded in `runs/signoff.csv` | R9 |
| Partition setup and hold, every mode, SS, TT and FF | 0 ps or better | setup +130.2 ps (SS), hold +8.1 ps (FF) | R9 |
| Partition skew and clock-pin slew | 80 ps, 60 ps at TT | 29.8 ps, 13.2 ps (sign-off); 41.0 ps at SS and 25.9 ps at FF in the flat slice | R9, T15 |
| Partition static IR drop, and in shift mode | 0.4% of the slice's 3% | 0.34% (sign-off); 0.14% in shift mode (own script) | R9 |
| Partition outline | up to 1.3:1 at 54%, at most 16,800 um2 (goal) | 146.232 x 114.480 um, 1.28:1, 54.4%, 16,741 um2 | R9 |
| Partition routing | no overflow, no DRC marker, M1 to M6 | 0 overflow, 0 markers, signals on M2 to M6 | R9 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv` | T15 |
| Top setup and hold, every mode, SS, TT and FF | 0 ps or better | setup +30.9 ps (SS), hold +8.1 ps (FF) | T15 |
| Top clock-pin slew | 60 ps at TT | 51.3 ps, `u_test_clocking.u_shift_ring.u_run_sync.meta_q_reg` (sign-off `clocks`) | T15 |
| Slew at every pin, the partitions' input pins and the ports included | 320 ps | 0 pins over; worst 305.2 ps at `scan_out[0]` (SS) (sign-off `electrical`) | T15 |
| Top outline | about 1.2:1, wider than tall, channels at most 10 um, at most 90,000 um2 (goal) | 320.976 x 278.100 um, 1.15:1, 9.5 um channels, 45 um spine, 89,263 um2 | T15 |
| Top routing | no overflow, no DRC marker, M1 to M7, M8 and M9 for power | 0 overflow, 0 markers | T15 |
| Top static IR drop, and in shift mode | 2% of the slice's 3% | 1.57% (sign-off); 0.59% in shift mode (own script) | T15 |
| Slice static IR drop at 1.25 times the larger power | 3% | 2.38% functional, from sign-off's two drops; 0.73% in shift mode (own script) | R9 and T15 |
| Skew across the hierarchy | 100 ps | 77.1 ps at SS, 53.3 ps at FF (own script, slice flat) | T15 with R9 |
| Shift group separation at the flops, SS and FF | at least 1.6 ns | 1.834 ns at SS, 1.899 ns at FF, groups 0-1 (own script) | T15 with R9 |
| Flat timing across the hierarchy, every mode, SS and FF | 0 ps or better | worst setup +15.2 ps (func, SS), worst hold +8.1 ps (FF) | T15 with R9 |
| Cells | about 112,000 placed (24,000 a partition, 16,000 top) | 54,407 a partition and 12,951 at the top, 230,579 in all | R9, T15 |
| SLVT share | at most 28% at each level | 0.03% partition, 0.04% top | R9, T15 |
| Scan chains | at most 400 flops | 24 a partition, 10 at the top, longest 374; the scan shift simulation passes on all 106 chains | R9, T15 |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 | sign-off `mutants`, R9 and T15 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches at both levels | sign-off `coverage`, R9 and T15 |
| BIST in gate simulation on the final netlists | pass | pass at both levels (sign-off `gatesim`) | R9, T15 |
| Reset and SRAM pin checks | pass | four-state reset check and SRAM pin checks pass | R9, T15 |

### Margins by corner

Worst slack of each level over every mode, from sign-off, and the drop against each level's share of the 3%.

| Level | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF | IR, functional | IR, shift x 1.25 |
|---|---|---|---|---|---|---|---|---|
| Partition (R9) | +130.2 | +225.3 | +264.1 | +28.7 | +15.2 | +8.1 | 0.34% of 0.4% | 0.14% of 0.4% |
| Top (T15) | +30.9 | +125.2 | +174.3 | +11.8 | +16.5 | +8.1 | 1.57% of 2.0% | 0.59% of 2.0% |

Slack in ps. Hold at FF has the ECO's 8 ps margin at both levels and nothing more. The top's worst setup path, `in_label[0]` to `label[0]_reg`, runs through six hold pads that leave it +41.4 ps of hold at FF, so about 30 ps of its setup margin is given to hold by the flow's hold repair, which was left as it is. Skew has 23 ps to spare across the slice at SS and 39 ps inside a partition, and the closest pair of shift groups is 234 ps clear of the 1.6 ns.

## Open

`signoff/pending` is empty: the release run misses nothing that sign-off checks.

Also left open:
- The slice is about twice the plan's cell count (`runs/first_synthesis.rst`). Area work is not done.
- Three mutants of the sign-off draw survive at the top (BIST address bit 0, a reserved table bit, the write arbiter's boost) and five at the partition. The first two are caught by `make sram-pins`, which looks at the SRAM pins, but no port shows them. The five at the partition are proved unobservable by `make mutant-proofs` (`formal/mutants`). For the write arbiter's boost there is an argument that no legal input lets it change a port, and `make outq-margin` checks the argument's premises and measures the queue margins on a set built for the tightest deadline (3 cycles left with the mutant, 11 with the RTL), but there is no formal proof. `runs/mutants.rst` gives each case.
- The kit's extraction rules hold one RC corner, so one SPEF serves SS, TT and FF, and the sign-off command reads the same parasitics at every corner.
- The partitions' timing views hold one table for early and late delays, so they time hold out of a partition too long. The top's flow constraints derate the partitions' early arcs to 0.83, and the flat timing check stands as the check of the boundary hold, since sign-off reads the views as they are.
- The top's clock stage strengthens the drivers of nets into two or more partitions by rule (`flow/firn_ddm/clock.tcl`), because `repair_design` left those nets alone. The likely cause was the missing slew limit at the partitions' input pins: with the limit of release 1.1 the repair reports 356 slew violations at the top's global placement. The rule was kept. T16, a trial built without it, passed sign-off's `slack` and `electrical` checks and failed only on the clock slew that T17's change addresses, so the rule may no longer be needed, but no build without the rule and with that change was made.
- The flow has no clock-slew check of its own. T14's clock-slew miss at one leaf and T16's at the run synchronizer were found only by sign-off, and the clock stage's split of nets wider than 60 um is a rule drawn from those two nets (`runs/release_1_1.rst`).
- The slice skew in `clk` is 77.1 ps at SS against 100 ps, from the earliest pin in `u_partition0` to the block queue SRAM of `u_partition3`, whose tree starts 36 ps later than `u_partition0`'s. The spread of the partitions' insertion delays comes from the top's tree and was not reduced.
- The top's worst setup path at SS carries about 30 ps more hold padding than it needs (Margins by corner). The flow's hold repair was left as it is.
- The ECO repairs slew up to the 320 ps limit and keeps no margin, so the slew at the `scan_out` ports lands anywhere below it: 305.2 ps in T15, 319.7 ps in the trial T17.
- The sign-off command's lock comparison is N/A in a clone outside the project's working folder, so the release run did not compare the limits. `signoff lock`, run from the working folder on the same files, passes.
- Every timing figure that crosses an SRAM, and every power and IR figure, rests on typical-only SRAM views and is an estimate.

## RTL freeze

The RTL is frozen at commit f488a55. Its last change held the partition's
assertions until a reset of four cycles has acted, because the top's gate
simulation starts every register at random and simulates the partitions as
RTL. Any later RTL change needs a reason from a report, a review or a failing
test, and is listed here with it. None has been made.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, the mutant check and the coverage check of both levels through the sign-off command, the shift ring check and the SRAM pin checks with their failing copies, takes the partition through global placement (the flow stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), runs the early sign-off of both levels and the floorplan and scan check with its failing demonstration.

`make` builds both levels through placement from the committed files, and `make final` takes both to GDS. `make views` writes each level's LEF and one Liberty view a corner, in a session of its own. `make signoff` takes both levels to GDS, runs the sign-off command on each with `--record`, and then the project's own checks: the scan shift simulation (`make scan-shift`), the four-state reset check (`make reset-check`), the SRAM pin checks (`make sram-pins`) and the flat timing, skew, group separation, utilization, SLVT and shift-mode IR checks (`make checks`, described in `doc/checks.rst`). Run it as `make -j2 signoff`, so that the partition's sign-off runs beside the top's flow. A level's sign-off reruns only when its layout, views or sources change. `make handoff` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one complete SDC a mode and the chain descriptions of both levels into `build/handoff/`, and reads every view back. Each own check has a `-demo` target that must fail on a spoiled input. `flow/README.md` describes the stages, the floorplans, the clock trees and the scan insertion, and `make pictures-final` draws the routed levels in `runs/`. Make `build/` a link to a folder outside the checkout if you want the results kept elsewhere.

On 8 threads the partition takes 48 to 60 minutes to its views and the top 22 to 31, as the host allows. The partition's sign-off takes 13 to 19 minutes and the top's 29 to 45, and the whole `make -j2 signoff` two to three hours (`runs/release_1_1.rst`, `runs/closure_release.rst`).

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | everything seen at the ports of both levels: formats, packets, records, latency, resets, BIST, test modes |
| `doc/plan.rst` | the implementation plan: units, pipeline and latency, memories, clocks, floorplan, power |
| `doc/arithmetic.rst` | the dematcher's fixed-point arithmetic and the engine's carry scheme |
| `doc/constraints.rst` | clocks, modes, port budgets and timing exceptions |
| `doc/integration.rst` | how to place, connect and time the slice in a chip |
| `doc/test.rst` | shift groups, scan protocol, capture and BIST for the test engineer |
| `doc/power.rst` | power and static IR drop of both levels in functional and shift mode |
| `doc/checks.rst` | the project's own checks and the hand-off readback |
| `doc/design_review.rst` | the review of the plan, with the test or run that covers each case |
| `tests/cases/README.rst` | the vector sets and their generator `model/gen_vectors.py` |

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` counts as signed off |
| Yosys 0.69 with `read_slang` | synthesis |
| SBY 0.68 with `yosys-abc`, `yosys-smtbmc` and Yices 2 | the proofs of the partition's surviving mutants (`make mutant-proofs`) |
| OpenROAD | floorplan, placement, clock tree, routing, ECO, abstracts, checks |
| Verilator 5.046 | the bench, through `signoff`, the scan shift simulation and the SRAM pin checks |
| Icarus Verilog 13 | the four-state reset check |
| OpenSTA (`sta`) | flat timing, skew, group separation and the hand-off readback |
| Python 3.11 | the reference model, vector generator and check scripts |
| KLayout's Python module (`$PYTHON_EXE`) | layout pictures and the GDS readback |
| GNU make | the flow and CI |

The ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.
