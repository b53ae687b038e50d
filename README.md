# Firn-DDM

Firn-DDM is one slice of a probabilistic-shaping distribution dematcher for constant-composition shaped DP-64QAM. It takes 16 hard-decided amplitude labels and 16 sign bits per cycle at 1.0 GHz, deals 128-amplitude blocks to four copies of the hardened partition `dematch_partition`, rebuilds each block's data bits with arithmetic dematcher engines exactly as the transmit matcher's fixed-point arithmetic defines them, and returns them with the signs as 64-bit words at a fixed latency of 550 cycles. The top level `firn_ddm` holds the input stage, packet parser and schedule, dealer, a sign delay line in two SRAMs, the merge, memory BIST over all 14 SRAMs and the shift clock ring. It is built in ASAP7.

![Routed top level: four partitions around the spine, the sign SRAMs in orange](runs/firn_ddm_final_small.png)

Both levels are signed off in release 1.3. One `make -j2 signoff` from an empty build folder in a fresh clone beside the working folder, so that sign-off compared the lock, took both levels to GDS, gave SIGNOFF PASS for `dematch_partition` (run R14) and for `firn_ddm` (run T23), and passed every project check. `signoff/pending` is empty. The partition stands at 54.3% utilization on 16,741 um2 and the top on 89,263 um2, both within their outline goals.

## Release 1.3

Release 1.3 is commit 873056a, built in one run as `runs/release_1_3.rst` describes. The repository carries no tags, so a release is named by its commit. The commits after 873056a change only documents and records.

Against release 1.2 (commit 8872606, runs R12 and T21, `runs/release_1_2.rst`), release 1.3 changes:
- Every assertion of both levels is held off from the first edge in test mode until its unit's next reset in func mode, so the bench's capture pulses in full-rate traffic pass (see RTL freeze below). The synthesized logic does not change.
- The fixed-latency goal of 550 cycles stands again in `signoff/firn_ddm.toml`, beside the locked limit of 600, and `signoff/bump_sources.py` replaces only its own table.
- The scan procedure waits 10 ns after a change of `test_mode` or `scan_en`, and `make checks-static` measures their settling delay on the layout (1,429.8 ps at SS).
- The ECO places a slew buffer halfway along a route clear of the partitions and macros, and the top takes four ECO passes. The first build of 1.3 (T22) failed sign-off's slew check on `scan_out[0]` without this.

The release contains:
- the RTL of both levels (frozen at f488a55, with the change listed under RTL freeze), the bench, the reference model and its vector sets;
- the constraints of both levels by mode, with the written reason of every exception (`doc/constraints.rst`);
- the flow from RTL to GDS with its ECO, the sign-off configuration and the project's own checks;
- `make handoff`, which writes and reads back GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC a mode and the chain descriptions of both levels;
- the integration, test and power notes in `doc/`.

What stays open is listed under Open below. None of it fails a sign-off check. Releases 1.1 (commit cca26b6) and 1.2 (commit 8872606) are described in `runs/release_1_1.rst` and `runs/release_1_2.rst`.

## Targets

Every figure below comes from the release run: partition run R14 and top run T23, built from commit 873056a. Timing figures that cross an SRAM rest on typical-only SRAM views and are estimates, and so are the power and IR figures, which count each SRAM at the specification's estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 16 amplitudes per cycle | 16.000 (`bench_amplitudes_per_cycle`) | sign-off `bench`, R14 and T23 |
| Latency | fixed, at most 600 cycles | 550 on every record (`bench_latency_cycles`, goals of 550 and at most 600) | sign-off `bench` and `goals`, R14 and T23 |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the lock compared, recorded in `runs/signoff.csv` | R14 |
| Partition setup and hold, every mode, SS, TT and FF | 0 ps or better | setup +147.0 ps (SS), hold +7.8 ps (FF) | R14 |
| Partition skew and clock-pin slew | 80 ps, 60 ps at TT | 24.2 ps, 13.2 ps (sign-off); 40.9 ps at SS and 24.5 ps at FF in the flat slice | R14, T23 |
| Partition static IR drop at full load, and in shift mode | 0.4% of the slice's 3% | 0.336% (sign-off, VSS); 0.142% in shift mode (own script) | R14 |
| Partition outline | up to 1.3:1 at 54%, at most 16,800 um2 (goal) | 146.232 x 114.480 um, 1.28:1, 54.3%, 16,741 um2 | R14 |
| Partition routing | no overflow, no DRC marker, M1 to M6 | 0 overflow, 0 markers, signals on M2 to M6 | R14 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the lock compared, recorded in `runs/signoff.csv` | T23 |
| Top setup and hold, every mode, SS, TT and FF | 0 ps or better | setup +83.6 ps (SS), hold +8.1 ps (FF) | T23 |
| Top clock-pin slew | 60 ps at TT | 43.0 ps (sign-off `clocks`) | T23 |
| Slew at every pin, the partitions' input pins and the ports included | 320 ps, kept 10% inside at 288 ps | 0 pins over 288 ps; worst 286.5 ps at `scan_out[50]` (SS) (sign-off `electrical`); worst in the partition 213.7 ps | T23, R14 |
| Top outline | about 1.2:1, wider than tall, channels at most 10 um, at most 90,000 um2 (goal) | 320.976 x 278.100 um, 1.15:1, 9.5 um channels, 45 um spine, 89,263 um2 | T23 |
| Top routing | no overflow, no DRC marker, M1 to M7, M8 and M9 for power | 0 overflow, 0 markers | T23 |
| Top static IR drop at full load, and in shift mode | 2% of the slice's 3% | 1.591% (sign-off, VSS); 0.595% in shift mode (own script) | T23 |
| Slice static IR drop at 1.25 times the larger power | 3% | 2.41% functional (VSS), from sign-off's two drops at full load; 0.737% in shift mode (own script) | R14 and T23 |
| Skew across the hierarchy | 100 ps | 86.8 ps at SS, 58.5 ps at FF (own script, slice flat) | T23 with R14 |
| Partitions' `clk` pins, earliest to latest copy | about 10 ps | 4.2 ps at SS, 3.8 ps at FF, early arrivals (sessions of one corner on T23's final database) | T23 |
| Shift group separation at the flops, SS and FF | at least 1.6 ns | 1.841 ns at SS, 1.904 ns at FF, both groups 4-0 (own script) | T23 with R14 |
| Settling delay of `test_mode` and `scan_en` at SS | within the 10 ns wait, checked against the flow's 5 ns bound | 1,429.8 ps (own script) | T23 with R14 |
| Flat timing across the hierarchy, every mode, SS and FF | 0 ps or better | worst setup +83.7 ps (func, SS); worst hold +5.0 ps (shift, FF, `scan_in[57]` into `u_partition1`), +8.0 ps in the other modes (own script) | T23 with R14 |
| Cells | about 112,000 placed (24,000 a partition, 16,000 top) | 54,399 a partition and 12,628 at the top, 230,224 in all | R14, T23 |
| SLVT share | at most 28% at each level | 0.03% partition (16 cells), 0.06% top (7 cells) | R14, T23 |
| Scan chains | at most 400 flops | 24 a partition, 10 at the top, longest 374; the scan shift simulation passes on all 106 chains | R14, T23 |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20, partition 30 of 30 and 16 of 20 | sign-off `mutants`, R14 and T23 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches at both levels | sign-off `coverage`, R14 and T23 |
| BIST in gate simulation on the final netlists | pass | pass at both levels (sign-off `gatesim`) | R14, T23 |
| Reset and SRAM pin checks | pass | four-state reset check and SRAM pin checks pass | R14, T23 |

### Margins by corner

Worst slack of each level over every mode, from sign-off, and the drop against each level's share of the 3%.

| Level | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF | IR, functional | IR, shift x 1.25 |
|---|---|---|---|---|---|---|---|---|
| Partition (R14) | +147.0 | +242.8 | +275.8 | +24.2 | +14.7 | +7.8 | 0.336% of 0.4% | 0.142% of 0.4% |
| Top (T23) | +83.6 | +163.2 | +203.3 | +28.6 | +15.9 | +8.1 | 1.591% of 2.0% | 0.595% of 2.0% |

Slack in ps. Hold at FF has about the ECO's 8 ps margin at both levels and nothing more (the partition's +7.8 ps is sign-off's reading of a path that the flow's extraction put at the margin). The top's worst setup paths at SS run from the `in_label` ports to the label registers, through the flow's hold pads. The slice's functional drop at 1.25 times full load leaves 0.59 points of the 3%.

## Open

`signoff/pending` is empty: the release run misses nothing that sign-off checks.

Also left open:
- The slice is about twice the plan's cell count (`runs/first_synthesis.rst`). Area work is not done.
- Three mutants of the sign-off draw survive at the top (BIST address bit 0, a reserved table bit, the write arbiter's boost) and four at the partition in R14 (five in earlier runs). The first two are caught by `make sram-pins`, which looks at the SRAM pins, but no port shows them. The partition's are proved unobservable by `make mutant-proofs` (`formal/mutants`). For the write arbiter's boost there is an argument that no legal input lets it change a port, and `make outq-margin` checks the argument's premises and measures the queue margins on a set built for the tightest deadline (3 cycles left with the mutant, 11 with the RTL), but there is no formal proof. `runs/mutants.rst` gives each case.
- The kit's extraction rules hold one RC corner, so one SPEF serves SS, TT and FF, and the sign-off command reads the same parasitics at every corner.
- The partitions' timing views hold one table for early and late delays, so they time hold out of a partition too long. The top's flow constraints derate the partitions' early arcs to 0.83, and the flat timing check stands as the check of the boundary hold, since sign-off reads the views as they are.
- The top's clock stage strengthens the drivers of nets into two or more partitions by rule (`flow/firn_ddm/clock.tcl`), because `repair_design` left those nets alone. The likely cause was the missing slew limit at the partitions' input pins: with the limit of release 1.1 the repair reports 356 slew violations at the top's global placement. The rule was kept. T16, a trial built without it, passed sign-off's `slack` and `electrical` checks and failed only on the clock slew that T17's change addresses, so the rule may no longer be needed, but no build without the rule and with that change was made.
- The flow has no clock-slew check of its own. T14's clock-slew miss at one leaf and T16's at the run synchronizer were found only by sign-off, and the clock stage's split of nets wider than 60 um is a rule drawn from those two nets (`runs/release_1_1.rst`).
- The slice skew in `clk` is 86.8 ps at SS against 100 ps. The four partitions' `clk` pins lie within 4.2 ps of each other at SS, but the top's registers start about 46 ps ahead of the earliest partition flop (301.5 against 347.4 ps in the flat check). The clock stage chooses its balance buffers on global-route arrivals (`runs/release_1_2.rst`).
- The `in_label` paths keep the flow's hold pads and are the top's worst setup paths at SS (+83.6 ps). Clocking the label registers earlier would return margin, and was not tried. The cause of T18's overshoot of about 30 ps of padding was not established.
- The worst pin slew is 286.5 ps, 1.5 ps inside the 288 ps limit, because the ECO repairs up to that limit and keeps nothing below it. T22 failed sign-off on this limit, and release 1.3's ECO change was proven only by T23 and a trial on T22's database.
- The partition's setup at SS moved from +113.8 ps (R12) to +147.0 ps (R14) with a netlist whose submodules carry one more port. Neither change was studied.
- The SRAM pin checks (`tb/sram_pin_checks.sv`) compare every table write with the bench's packets in order and are not held off after a capture edge. A capture while a table write is in flight could make them fail on legal input. No bench run does this, and the check was left as it is.
- The flat check's shift hold at FF is +5.0 ps, from `scan_in[57]` into `u_partition1`. The flat sessions take sign-off's port budgets, and sign-off counts those of `shift_clk1` to `shift_clk4` from the clock's edge, because their registers lie only in the partitions' views. The path passes in both, with less margin in the flat slice than the ECO's 8 ps.
- Every timing figure that crosses an SRAM, and every power and IR figure, rests on typical-only SRAM views and is an estimate.

## RTL freeze

The RTL is frozen at commit f488a55. Its last change held the partition's
assertions until a reset of four cycles has acted, because the top's gate
simulation starts every register at random and simulates the partitions as
RTL. Any later RTL change needs a reason from a report, a review or a failing
test, and is listed here with it. Both levels are built again from the RTL
after each change, with no ECO.

| Commit | Change | Reason |
|---|---|---|
| ab8d190 | Every assertion of both levels is held off from the first `clk` edge in test mode until its own unit's next reset of four cycles in func mode (`rtl/common/check_enable.sv`). The synthesized logic does not change. | The bench's run of two capture pulses in full-rate traffic failed at both levels on `firn_ddm.sv:371`. In test mode the SRAMs return their write data and a scan load sets every register, so the relations that the assertions guard do not hold on that legal input until the next reset. |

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
