# Firn-DDM

Firn-DDM is one slice of a probabilistic-shaping distribution dematcher for constant-composition shaped DP-64QAM. It takes 16 hard-decided amplitude labels and 16 sign bits per cycle at 1.0 GHz, deals 128-amplitude blocks to four copies of the hardened partition `dematch_partition`, rebuilds each block's data bits with arithmetic dematcher engines exactly as the transmit matcher's fixed-point arithmetic defines them, and returns them with the signs as 64-bit words at a fixed latency of 550 cycles. The top level `firn_ddm` holds the input stage, packet parser and schedule, dealer, a sign delay line in two SRAMs, the merge, memory BIST over all 14 SRAMs and the shift clock ring. It is built in ASAP7.

![Routed top level: four partitions around the spine, the sign SRAMs in orange](runs/firn_ddm_final_small.png)

Both levels are signed off in release 1.2. One `make -j2 signoff` from an empty build folder in a fresh clone beside the working folder, so that sign-off compared the lock, took both levels to GDS and gave SIGNOFF PASS for `dematch_partition` (run R12) and for `firn_ddm` (run T21). Its flat timing sessions then stopped on a fault of their own script, and after the one-line fix (commit 8872606) the same `make -j2 signoff` in the same clone rebuilt nothing and every project check passed on the same layouts. `signoff/pending` is empty. The partition stands at 54.4% utilization on 16,741 um2 and the top on 89,263 um2, both within their outline goals.

## Release 1.2

Release 1.2 is commit 8872606, built as `runs/release_1_2.rst` describes. The repository carries no tags, so a release is named by its commit. The clone was made at af781d6, fast-forwarded to a37fdc7 during the partition's ECO and to 8872606 after the sign-offs. a37fdc7 changes only the top's floorplan script and the flat timing script, which no partition stage reads, and 8872606 only the flat timing script, which no flow stage or sign-off reads, so every layout and sign-off of the run is 8872606's. The commits after 8872606 change only documents, records and the CI list.

Against release 1.1 (runs R9 and T15), release 1.2 gives margins back and measures power at full load:
- The locked limits take power over the bench's full-rate window, so every power and IR figure below is at full load.
- Both levels set a slew limit of 288 ps, 10% inside the library's 320 ps, and the worst pin of the slice is at 282.5 ps.
- The top's four partition branches start at the middle of the four `clk` pins, which lie within 11.6 ps of each other at SS and 9.7 ps at FF.
- The top's ECO takes off flow hold pads on the `in_*` paths that no corner needs, and the top's worst setup at SS is +60.4 ps.
- The flat timing check counts the port budgets from sign-off's own reference registers.

The release contains:
- the RTL of both levels (frozen at f488a55), the bench, the reference model and its vector sets;
- the constraints of both levels by mode, with the written reason of every exception (`doc/constraints.rst`);
- the flow from RTL to GDS with its ECO, the sign-off configuration and the project's own checks;
- `make handoff`, which writes and reads back GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC a mode and the chain descriptions of both levels;
- the integration, test and power notes in `doc/`.

What stays open is listed under Open below. None of it fails a sign-off check. Release 1.1 (commit cca26b6) is described in `runs/release_1_1.rst`, and the clean build of e586214 that first measured power at full load in `runs/release_1_2_build.rst`.

## Targets

Every figure below comes from the release run: partition run R12 and top run T21, built from commit a37fdc7 and checked at 8872606. Timing figures that cross an SRAM rest on typical-only SRAM views and are estimates, and so are the power and IR figures, which count each SRAM at the specification's estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 16 amplitudes per cycle | 16.000 (`bench_amplitudes_per_cycle`) | sign-off `bench`, R12 and T21 |
| Latency | fixed, at most 600 cycles | 550 on every record (`bench_latency_cycles`) | sign-off `bench`, R12 and T21 |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the lock compared, recorded in `runs/signoff.csv` | R12 |
| Partition setup and hold, every mode, SS, TT and FF | 0 ps or better | setup +113.8 ps (SS), hold +8.0 ps (FF) | R12 |
| Partition skew and clock-pin slew | 80 ps, 60 ps at TT | 33.8 ps, 14.4 ps (sign-off); 42.8 ps at SS and 25.3 ps at FF in the flat slice | R12, T21 |
| Partition static IR drop at full load, and in shift mode | 0.4% of the slice's 3% | 0.336% (sign-off, VSS); 0.142% in shift mode (own script) | R12 |
| Partition outline | up to 1.3:1 at 54%, at most 16,800 um2 (goal) | 146.232 x 114.480 um, 1.28:1, 54.4%, 16,741 um2 | R12 |
| Partition routing | no overflow, no DRC marker, M1 to M6 | 0 overflow, 0 markers, signals on M2 to M6 | R12 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the lock compared, recorded in `runs/signoff.csv` | T21 |
| Top setup and hold, every mode, SS, TT and FF | 0 ps or better | setup +60.4 ps (SS), hold +8.1 ps (FF) | T21 |
| Top clock-pin slew | 60 ps at TT | 27.3 ps (sign-off `clocks`) | T21 |
| Slew at every pin, the partitions' input pins and the ports included | 320 ps, kept 10% inside at 288 ps | 0 pins over 288 ps; worst 282.5 ps at `u_partition3/scan_in[22]` (SS) (sign-off `electrical`); worst in the partition 236.1 ps | T21, R12 |
| Top outline | about 1.2:1, wider than tall, channels at most 10 um, at most 90,000 um2 (goal) | 320.976 x 278.100 um, 1.15:1, 9.5 um channels, 45 um spine, 89,263 um2 | T21 |
| Top routing | no overflow, no DRC marker, M1 to M7, M8 and M9 for power | 0 overflow, 0 markers | T21 |
| Top static IR drop at full load, and in shift mode | 2% of the slice's 3% | 1.590% (sign-off, VSS); 0.595% in shift mode (own script) | T21 |
| Slice static IR drop at 1.25 times the larger power | 3% | 2.41% functional (VSS), from sign-off's two drops at full load; 0.736% in shift mode (own script) | R12 and T21 |
| Skew across the hierarchy | 100 ps | 81.9 ps at SS, 57.9 ps at FF (own script, slice flat) | T21 with R12 |
| Partitions' `clk` pins, earliest to latest copy | about 10 ps | 11.6 ps at SS, 9.7 ps at FF (sessions of one corner on T21's final database) | T21 |
| Shift group separation at the flops, SS and FF | at least 1.6 ns | 1.858 ns at SS (groups 3-4), 1.914 ns at FF (groups 4-0) (own script) | T21 with R12 |
| Flat timing across the hierarchy, every mode, SS and FF | 0 ps or better | worst setup +60.4 ps (func, SS), equal to sign-off's; worst hold +1.3 ps (shift, FF, `scan_in[31]` into `u_partition0`), +8.1 ps in the other modes (own script) | T21 with R12 |
| Cells | about 112,000 placed (24,000 a partition, 16,000 top) | 54,537 a partition and 12,652 at the top, 230,800 in all | R12, T21 |
| SLVT share | at most 28% at each level | 0.02% partition (11 cells), 0.06% top (7 cells) | R12, T21 |
| Scan chains | at most 400 flops | 24 a partition, 10 at the top, longest 374; the scan shift simulation passes on all 106 chains | R12, T21 |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 | sign-off `mutants`, R12 and T21 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches at both levels | sign-off `coverage`, R12 and T21 |
| BIST in gate simulation on the final netlists | pass | pass at both levels (sign-off `gatesim`) | R12, T21 |
| Reset and SRAM pin checks | pass | four-state reset check and SRAM pin checks pass | R12, T21 |

### Margins by corner

Worst slack of each level over every mode, from sign-off, and the drop against each level's share of the 3%.

| Level | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF | IR, functional | IR, shift x 1.25 |
|---|---|---|---|---|---|---|---|---|
| Partition (R12) | +113.8 | +245.8 | +267.0 | +28.7 | +15.1 | +8.0 | 0.336% of 0.4% | 0.142% of 0.4% |
| Top (T21) | +60.4 | +149.7 | +195.1 | +20.6 | +14.0 | +8.1 | 1.590% of 2.0% | 0.595% of 2.0% |

Slack in ps. Hold at FF has the ECO's 8 ps margin at both levels and nothing more. The top's worst setup paths at SS run from the `in_label` ports to the label registers, through the flow's hold pads. Those registers are clocked about 41 ps after the port budgets' reference register at FF, and the ECO's trim found every pad but one needed at some corner. The slice's functional drop at 1.25 times full load leaves 0.59 points of the 3%.

## Open

`signoff/pending` is empty: the release run misses nothing that sign-off checks.

Also left open:
- The slice is about twice the plan's cell count (`runs/first_synthesis.rst`). Area work is not done.
- Three mutants of the sign-off draw survive at the top (BIST address bit 0, a reserved table bit, the write arbiter's boost) and five at the partition. The first two are caught by `make sram-pins`, which looks at the SRAM pins, but no port shows them. The five at the partition are proved unobservable by `make mutant-proofs` (`formal/mutants`). For the write arbiter's boost there is an argument that no legal input lets it change a port, and `make outq-margin` checks the argument's premises and measures the queue margins on a set built for the tightest deadline (3 cycles left with the mutant, 11 with the RTL), but there is no formal proof. `runs/mutants.rst` gives each case.
- The kit's extraction rules hold one RC corner, so one SPEF serves SS, TT and FF, and the sign-off command reads the same parasitics at every corner.
- The partitions' timing views hold one table for early and late delays, so they time hold out of a partition too long. The top's flow constraints derate the partitions' early arcs to 0.83, and the flat timing check stands as the check of the boundary hold, since sign-off reads the views as they are.
- The top's clock stage strengthens the drivers of nets into two or more partitions by rule (`flow/firn_ddm/clock.tcl`), because `repair_design` left those nets alone. The likely cause was the missing slew limit at the partitions' input pins: with the limit of release 1.1 the repair reports 356 slew violations at the top's global placement. The rule was kept. T16, a trial built without it, passed sign-off's `slack` and `electrical` checks and failed only on the clock slew that T17's change addresses, so the rule may no longer be needed, but no build without the rule and with that change was made.
- The flow has no clock-slew check of its own. T14's clock-slew miss at one leaf and T16's at the run synchronizer were found only by sign-off, and the clock stage's split of nets wider than 60 um is a rule drawn from those two nets (`runs/release_1_1.rst`).
- The slice skew in `clk` is 81.9 ps at SS against 100 ps. The four partitions' trees now start within 11.6 ps of each other at SS, but the top's registers start about 27 ps ahead of the earliest partition pin. The clock stage chooses its balance buffers on global-route arrivals, where one late top sink held the spread, and it stopped at two buffers (`runs/release_1_2.rst`).
- The four partitions' `clk` pins lie 11.6 ps apart at SS and 9.7 ps at FF once routed, against 1.7 ps on placement estimates. The branches' detailed routes are not matched.
- The label registers are clocked about 41 ps after the port budgets' reference register at FF, so the `in_label` paths keep their hold pads (five on `in_label[0]`) and are the top's worst setup paths at SS (+60.4 ps). Clocking those registers earlier would return that margin, and was not tried. T18's overshoot of about 30 ps of padding was not seen again, and its cause was not established.
- The worst pin slew is 282.5 ps, 5.5 ps inside the 288 ps limit, because the ECO repairs up to that limit and keeps nothing below it.
- The partition's setup at SS fell from +130.3 ps to +113.8 ps between R10 and R12. The only change to its inputs is the 288 ps slew limit, which the placement and route stages repair to, and the new worst path (`u_write_arbiter.turn[0]_reg` to `outq_write_data[25]_reg`) was not studied.
- The flat check's shift hold at FF is +1.3 ps, from `scan_in[31]` into `u_partition0`. The flat sessions take sign-off's port budgets, and sign-off counts those of `shift_clk1` to `shift_clk4` from the clock's edge, because their registers lie only in the partitions' views. The path passes in both, with less margin in the flat slice than the ECO's 8 ps.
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
