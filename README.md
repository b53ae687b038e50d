# Firn-DDM

Firn-DDM is one slice of a probabilistic-shaping distribution dematcher for constant-composition shaped DP-64QAM. It takes 16 hard-decided amplitude labels and 16 sign bits per cycle at 1.0 GHz, deals 128-amplitude blocks to four copies of the hardened partition `dematch_partition`, rebuilds each block's data bits with arithmetic dematcher engines exactly as the transmit matcher's fixed-point arithmetic defines them, and returns them with the signs as 64-bit words at a fixed latency of 550 cycles. The top level `firn_ddm` holds the input stage, packet parser and schedule, dealer, a sign delay line in two SRAMs, the merge, memory BIST over all 14 SRAMs and the shift clock ring. It is built in ASAP7.

![Routed top level: four partitions around the spine, the sign SRAMs in orange](runs/firn_ddm_final_small.png)

Both levels are signed off. One `make -j2 signoff` from an empty build folder in a fresh clone of commit 7172c7a took both levels to GDS and gave SIGNOFF PASS for `dematch_partition` (run R8) and for `firn_ddm` (run T13), and every project check passed on the same layouts. Nothing was resumed. `signoff/pending` is empty. The partition stands at 54.4% utilization on 16,741 um2 and the top on 89,263 um2, both within their outline goals.

## Release 1.0

This commit is release 1.0, tagged `v1.0`. Its figures come from the run above, described in `runs/closure_release.rst`. The commits after 7172c7a change only documents, records, the mutant proofs in `formal/mutants` and the Makefile target that runs them, and none of these is an input of a flow stage or of a sign-off, so `make signoff` at the release commit rebuilds nothing from that run.

The release contains:
- the RTL of both levels (frozen at f488a55), the bench, the reference model and its vector sets;
- the constraints of both levels by mode, with the written reason of every exception (`doc/constraints.rst`);
- the flow from RTL to GDS with its ECO, the sign-off configuration and the project's own checks;
- `make handoff`, which writes and reads back GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC a mode and the chain descriptions of both levels;
- the integration, test and power notes in `doc/`.

What stays open is listed under Open below. None of it fails a sign-off check, but one item is an electrical miss that sign-off does not see: slew over 320 ps at eight partition input pins, found after the release run.

## Targets

Every figure below comes from that run: partition run R8 and top run T13, built from commit 7172c7a. Timing figures that cross an SRAM rest on typical-only SRAM views and are estimates, and so are the power and IR figures, which count each SRAM at the specification's estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 16 amplitudes per cycle | 16.000 (`bench_amplitudes_per_cycle`) | sign-off `bench`, R8 and T13 |
| Latency | fixed, at most 600 cycles | 550 on every record (`bench_latency_cycles`) | sign-off `bench`, R8 and T13 |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded in `runs/signoff.csv` | R8 |
| Partition setup and hold, every mode, SS, TT and FF | 0 ps or better | setup +130.2 ps (SS), hold +8.1 ps (FF) | R8 |
| Partition skew and clock-pin slew | 80 ps, 60 ps at TT | 29.8 ps, 13.2 ps (sign-off); 41.0 ps at SS and 25.9 ps at FF in the flat slice | R8, T13 |
| Partition static IR drop, and in shift mode | 0.4% of the slice's 3% | 0.34% (sign-off); 0.14% in shift mode (own script) | R8 |
| Partition outline | up to 1.3:1 at 54%, at most 16,800 um2 (goal) | 146.232 x 114.480 um, 1.28:1, 54.4%, 16,741 um2 | R8 |
| Partition routing | no overflow, no DRC marker, M1 to M6 | 0 overflow, 0 markers, signals on M2 to M6 | R8 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv` | T13 |
| Top setup and hold, every mode, SS, TT and FF | 0 ps or better | setup +49.7 ps (SS), hold +8.2 ps (FF) | T13 |
| Top outline | about 1.2:1, wider than tall, channels at most 10 um, at most 90,000 um2 (goal) | 320.976 x 278.100 um, 1.15:1, 9.5 um channels, 45 um spine, 89,263 um2 | T13 |
| Top routing | no overflow, no DRC marker, M1 to M7, M8 and M9 for power | 0 overflow, 0 markers | T13 |
| Top static IR drop, and in shift mode | 2% of the slice's 3% | 1.57% (sign-off); 0.59% in shift mode (own script) | T13 |
| Slice static IR drop at 1.25 times the larger power | 3% | 2.38% functional, from sign-off's two drops; 0.73% in shift mode (own script) | R8 and T13 |
| Skew across the hierarchy | 100 ps | 70.2 ps at SS, 59.5 ps at FF (own script, slice flat) | T13 with R8 |
| Shift group separation at the flops, SS and FF | at least 1.6 ns | 1.830 ns at SS, 1.885 ns at FF, groups 0-1 (own script) | T13 with R8 |
| Flat timing across the hierarchy, every mode, SS and FF | 0 ps or better | worst setup +49.5 ps (func, SS), worst hold +8.0 ps (FF) | T13 with R8 |
| Cells | about 112,000 placed (24,000 a partition, 16,000 top) | 54,407 a partition and 13,071 at the top, 230,699 in all | R8, T13 |
| SLVT share | at most 28% at each level | 0.03% partition, 0.05% top | R8, T13 |
| Scan chains | at most 400 flops | 24 a partition, 10 at the top, longest 374; the scan shift simulation passes on all 106 chains | R8, T13 |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 | sign-off `mutants`, R8 and T13 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches at both levels | sign-off `coverage`, R8 and T13 |
| BIST in gate simulation on the final netlists | pass | pass at both levels (sign-off `gatesim`) | R8, T13 |
| Reset and SRAM pin checks | pass | four-state reset check and SRAM pin checks pass | R8, T13 |

### Margins by corner

Worst slack of each level over every mode, from sign-off, and the drop against each level's share of the 3%.

| Level | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF | IR, functional | IR, shift x 1.25 |
|---|---|---|---|---|---|---|---|---|
| Partition (R8) | +130.2 | +225.3 | +264.1 | +28.7 | +15.2 | +8.1 | 0.34% of 0.4% | 0.14% of 0.4% |
| Top (T13) | +49.7 | +141.1 | +187.3 | +18.8 | +16.8 | +8.2 | 1.57% of 2.0% | 0.59% of 2.0% |

Slack in ps. Hold at FF has the ECO's 8 ps margin at both levels and nothing more. Skew has 30 ps to spare across the slice at SS and 39 ps inside a partition, and the closest pair of shift groups is 230 ps clear of the 1.6 ns.

## Open

`signoff/pending` is empty: the release run misses nothing that sign-off checks.

Also left open:
- The slice is about twice the plan's cell count (`runs/first_synthesis.rst`). Area work is not done.
- Three mutants of the sign-off draw survive at the top (BIST address bit 0, a reserved table bit, the write arbiter's boost) and five at the partition. The first two are caught by `make sram-pins`, which looks at the SRAM pins, but no port shows them. The five at the partition are proved unobservable by `make mutant-proofs` (`formal/mutants`). For the write arbiter's boost there is an argument that no legal input lets it change a port, and `make outq-margin` checks the argument's premises and measures the queue margins on a set built for the tightest deadline (3 cycles left with the mutant, 11 with the RTL), but there is no formal proof. `runs/mutants.rst` gives each case.
- Slew at the partitions' input pins is checked by nothing. The partition's timing views carry no `max_transition` on their inputs and the top's constraints set no slew limit, so neither `repair_design` nor sign-off's `electrical` check sees these pins. Timed on T13's extraction at SS, 8 of them are over the 320 ps limit of the cells behind them, the worst `u_partition3/cfg_data[13]` at 389.9 ps, into a `BUFx2` inside the partition. The top's `scan_out` ports have no limit either. This was found after the release run. With `set_max_transition 320` on the top, a session on T13's clock-tree database with global-route parasitics reports 60 pins over it, and `repair_design` buffers 77 of the nets and leaves two `bist_addr[6]` pins over. A trial build of the top with that limit fixed every partition pin in its ECO, but left four `scan_out` ports over it, up to 410 ps, which the ECO's driver swap cannot cure. A second trial that also put a `BUFx4` halfway along those nets passed sign-off's `slack` and `electrical` checks (`runs/closure_release.rst`). Neither trial is in the repository. The fix is not built into a release run, and the release is signed off by the sign-off command only as far as its checks see.
- The kit's extraction rules hold one RC corner, so one SPEF serves SS, TT and FF, and the sign-off command reads the same parasitics at every corner.
- The partitions' timing views hold one table for early and late delays, so they time hold out of a partition too long. The top's flow constraints derate the partitions' early arcs to 0.83, and the flat timing check stands as the check of the boundary hold, since sign-off reads the views as they are.
- `repair_design` leaves the top's nets into two or more partitions alone, so the top's clock stage strengthens their drivers by rule (`flow/firn_ddm/clock.tcl`). Why the repair passes them by was not found.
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

On 8 threads the partition takes about 60 minutes to its views and the top about 30. The partition's sign-off takes about 20 minutes and the top's 45, and the whole `make -j2 signoff` about three hours (`runs/closure_release.rst`).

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
