# Firn-DDM

Firn-DDM is one slice of a probabilistic-shaping distribution dematcher for constant-composition shaped DP-64QAM. It takes 16 hard-decided amplitude labels and 16 sign bits per cycle at 1.0 GHz, deals 128-amplitude blocks to four copies of the hardened partition `dematch_partition`, rebuilds each block's data bits with arithmetic dematcher engines exactly as the transmit matcher's fixed-point arithmetic defines them, and returns them with the signs as 64-bit words at a fixed latency of 550 cycles. The top level `firn_ddm` holds the input stage, packet parser and schedule, dealer, a sign delay line in two SRAMs, the merge, memory BIST over all 14 SRAMs and the shift clock ring. It is built in ASAP7.

![Routed top level: four partitions around the spine, the sign SRAMs in orange](runs/firn_ddm_final_small.png)

Both levels are routed to GDS from one `make signoff` in an empty build folder. The partition (run R7) is signed off: SIGNOFF PASS on every check. The top (run T12) passes every sign-off check but `slack`, on one shift-mode hold path from `scan_in[34]` into `u_partition1` (-15.4 ps at FF). That miss stands in `signoff/pending`, so the top's verdict is SIGNOFF OPEN and the slice is not signed off. Every project check passes on the same layouts, flat timing of the slice among them. The partition stands at 54.4% utilization on 16,741 um2 and the top on 89,263 um2, both within their outline goals.

## Targets

Every figure below comes from one `make signoff` from an empty build folder in a clone of the repository: partition run R7 and top run T12, described in `runs/closure_54.rst`. The run was resumed after each fix from the stages that the fix left unchanged. The flow, constraints and sources are those of commit bf74b21. The top's bump feed points and the pending list, which its sign-off read, are those of commit 0111ede, and later commits change documents, records and reporting scripts only. Timing figures cross typical-only SRAM views and are estimates, and so are the power and IR figures, which count each SRAM at the specification's estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 16 amplitudes per cycle | 16.000 (`bench_amplitudes_per_cycle`) | sign-off `bench`, R7 and T12 |
| Latency | fixed, at most 600 cycles | 550 on every record (`bench_latency_cycles`) | sign-off `bench`, R7 and T12 |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded in `runs/signoff.csv` | R7 |
| Partition setup and hold, every mode, SS, TT and FF | 0 ps or better | setup +130.2 ps, hold +6.7 ps (FF) | R7 |
| Partition skew and clock-pin slew | 80 ps, 60 ps at TT | 29.8 ps, 13.2 ps (sign-off); 40.9 ps at SS and 25.9 ps at FF in the flat slice | R7, T12 |
| Partition static IR drop, and in shift mode | 0.4% of the slice's 3% | 0.34% (sign-off); 0.14% in shift mode (own script) | R7 |
| Partition outline | up to 1.3:1 at 54%, at most 16,800 um2 (goal) | 146.232 x 114.480 um, 1.28:1, 54.4%, 16,741 um2 | R7 |
| Partition routing | no overflow, no DRC marker, M1 to M6 | 0 overflow, 0 markers, signals on M2 to M6 | R7 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF OPEN: every check passes but `slack` (one hold path, pending), recorded in `runs/signoff.csv` | T12 |
| Top setup and hold, every mode, SS, TT and FF | 0 ps or better | setup +43.8 ps; hold met on every path but one, -15.4 ps at FF in shift mode (`scan_in[34]` to `u_partition1/scan_in[0]`, miss) | T12 |
| Top outline | about 1.2:1, wider than tall, channels at most 10 um, at most 90,000 um2 (goal) | 320.976 x 278.100 um, 1.15:1, 9.5 um channels, 45 um spine, 89,263 um2 | T12 |
| Top routing | no overflow, no DRC marker, M1 to M7, M8 and M9 for power | 0 overflow, 0 markers | T12 |
| Top static IR drop, and in shift mode | 2% of the slice's 3% | 1.57% (sign-off); 0.59% in shift mode (own script) | T12 |
| Slice static IR drop at 1.25 times the larger power | 3% | 2.38% functional, from sign-off's two drops; 0.73% in shift mode (own script) | R7 and T12 |
| Skew across the hierarchy | 100 ps | 69.1 ps at SS, 47.3 ps at FF (own script, slice flat) | T12 |
| Shift group separation at the flops, SS and FF | at least 1.6 ns | 1.837 ns at SS, 1.897 ns at FF, groups 0-1 (own script) | T12 |
| Flat timing across the hierarchy, every mode, SS and FF | 0 ps or better | worst setup +41.2 ps (func, SS), worst hold +6.7 ps (FF) | T12 |
| Cells | about 112,000 placed (24,000 a partition, 16,000 top) | 54,406 a partition and 12,795 at the top, 230,419 in all | R7, T12 |
| SLVT share | at most 28% at each level | 0.03% partition, 0.04% top | R7, T12 |
| Scan chains | at most 400 flops | 24 a partition, 10 at the top, longest 374; the scan shift simulation passes on all 106 chains | R7, T12 |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 | sign-off `mutants`, R7 and T12 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches at both levels | sign-off `coverage`, R7 and T12 |
| BIST in gate simulation on the final netlists | pass | pass at both levels (sign-off `gatesim`) | R7, T12 |
| Reset and SRAM pin checks | pass | four-state reset check and SRAM pin checks pass | R7, T12 |

### Margins by corner

Worst slack of each level over every mode, from sign-off, and the drop against each level's share of the 3%.

| Level | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF | IR, functional | IR, shift x 1.25 |
|---|---|---|---|---|---|---|---|---|
| Partition (R7) | +130.2 | +225.4 | +264.1 | +28.7 | +15.2 | +6.7 | 0.34% of 0.4% | 0.14% of 0.4% |
| Top (T12) | +43.8 | +135.3 | +182.8 | -5.3 | -8.0 | -15.4 | 1.57% of 2.0% | 0.59% of 2.0% |

Slack in ps. The top's hold figures are the pending shift-mode path; in func, capture and bist its worst hold is +22.0 ps at SS, +13.0 ps at TT and +8.1 ps at FF. Skew has 31 ps to spare across the slice at SS and 39 ps inside a partition, and the closest pair of shift groups is 237 ps clear of the 1.6 ns.

## Open

`signoff/pending` holds the clean run's one miss: at the top, hold in shift mode from `scan_in[34]` to the first flop of a chain in `u_partition1` misses by 15.4 ps at FF, 8.0 ps at TT and 5.3 ps at SS. The ECO stage padded the path once and then read it as met on placement estimates for the nets that it had changed. Run T11, on the previous placement of the top, met it. The top's verdict is therefore SIGNOFF OPEN, not PASS.

Also left open:
- The slice is about twice the plan's cell count (`runs/first_synthesis.rst`). Area work is not done.
- Three mutants of the sign-off draw survive at the top (BIST address bit 0, a reserved table bit, the write arbiter's boost) and five at the partition. The first two are caught by `make sram-pins`, which looks at the SRAM pins, but no port shows them. `runs/mutants.rst` gives the argument for each.
- The kit's extraction rules hold one RC corner, so one SPEF serves SS, TT and FF, and the sign-off command reads the same parasitics at every corner.
- The partitions' timing views hold one table for early and late delays, so they time hold out of a partition too long (20 ps on the worst path of T11). The top's flow constraints derate the partitions' early arcs to 0.83, and the flat timing check stands as the check of the boundary hold, since sign-off reads the views as they are.
- `repair_design` leaves the top's nets into two or more partitions alone, so the top's clock stage strengthens their drivers by rule (`flow/firn_ddm/clock.tcl`). Why the repair passes them by was not found.
- The sign-off command's lock comparison is N/A in a clone outside the project's working folder, so the clean run did not compare the limits. `signoff lock`, run from the working folder on the same files, passes.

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

On 8 threads the partition takes about 70 minutes to its views and the top about 30, and each level's sign-off takes 20 to 35 minutes (`runs/closure_54.rst`).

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
