# Firn-DDM

Firn-DDM is one slice of a probabilistic-shaping distribution dematcher for constant-composition shaped DP-64QAM. It takes 16 hard-decided amplitude labels and 16 sign bits per cycle at 1.0 GHz, deals 128-amplitude blocks to four copies of the hardened partition `dematch_partition`, rebuilds each block's data bits with arithmetic dematcher engines exactly as the transmit matcher's fixed-point arithmetic defines them, and returns them with the signs as 64-bit words at a fixed latency of 550 cycles. The top level `firn_ddm` holds the input stage, packet parser and schedule, dealer, a sign delay line in two SRAMs, the merge, memory BIST over all 14 SRAMs and the shift clock ring. It is built in ASAP7.

![Placed top level: four partitions around the spine](runs/firn_ddm_place_small.png)

The slice is built at full size at both levels and routed to GDS. The partition is signed off: its whole sign-off run (R6) ends in SIGNOFF PASS. The top (T9) passes every sign-off check but one hold path in shift mode, from `scan_in[34]` into a partition (-16.9 ps at FF), which flat timing meets. The slice is therefore not signed off. The project's own checks pass on both levels.

## Targets

Figures name the run in `runs/README.rst` and the commit it was made at. Timing figures cross typical-only SRAM views and are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput | 16 amplitudes per cycle | 16.000 | bench `test=workload`, ce93cb6 |
| Latency | fixed, at most 600 cycles | 550 on every record (goal `bench_latency_cycles`) | bench `test=workload`, ce93cb6 |
| Partition setup and hold, routed, every mode, SS, TT and FF | 0 ps or better | setup +101.9 ps, hold +7.3 ps | R6, d5faa5b |
| Partition skew and clock-pin slew | 80 ps, 60 ps at TT | 25 ps (sign-off), 15 ps | R6, d5faa5b |
| Partition static IR drop, and in shift mode | 0.4% of the slice's 3% | 0.34% VDD (sign-off); 0.14% in shift mode (own script) | R6, d5faa5b |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, recorded in `runs/signoff.csv` | R6, d5faa5b |
| Partition routing | no overflow, no DRC marker, M1 to M6 | 0 overflow, 0 markers, signals on M2 to M6 | R6, d5faa5b |
| Partition outline | up to 1.3:1 at 54% | 149.9 x 117.2 um, 1.28:1, 51.4% | R6, d5faa5b |
| Top outline | about 1.2:1, channels at most 10 um | 328.3 x 283.5 um, 1.16:1, 9.5 um channels, 45 um spine | T9, 567a583 |
| Top setup and hold, routed, every mode, SS, TT and FF | 0 ps or better | setup +32.4 ps; hold met but on one path, -16.9 ps at FF in shift mode (`scan_in[34]` to `u_partition1/scan_in[0]`, miss) | T9, 567a583 |
| Top sign-off, every check | SIGNOFF PASS | every check passes but `slack` (the path above) | T9, 567a583 |
| Top routing | no overflow, no DRC marker, M1 to M7, M8 and M9 for power | 0 overflow, 0 markers | T9, 567a583 |
| Top static IR drop, and in shift mode | 2% of the slice's 3% | 1.63% VDD (sign-off); 0.70% in shift mode, 0.84% across the slice (own script) | T9, 567a583 |
| Cells | about 112,000 placed (24,000 a partition, 16,000 top) | 53,945 a partition and 12,920 at the top, routed, 228,700 in all | R6, d5faa5b; T9, 567a583 |
| SLVT share | at most 28% at each level | 0.03% partition, 0.06% top | R6, d5faa5b; T9, 567a583 |
| Scan chains | at most 400 flops | 24 a partition, 10 at the top, longest 374; the scan shift simulation passes on all 106 chains of the slice | R6, d5faa5b; T9, 567a583 |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 | sign-off `mutants`, R6 and T9 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches at both levels | sign-off `coverage`, R6 and T9 |
| BIST in gate simulation on the final netlists | pass | pass (sign-off `gatesim`, both levels) | R6, d5faa5b; T9, 567a583 |
| Shift group separation at the flops, SS and FF | at least 1.6 ns | 1.858 ns (SS), 1.903 ns (FF) | T9, 567a583 |
| Skew across the hierarchy | 100 ps | 86.7 ps at SS, 61.6 ps at FF; 39.5 ps inside a partition | T9, 567a583 |
| Flat timing across the hierarchy | met at SS and FF, every mode | met; worst hold +1.3 ps (func, FF), worst setup +14.1 ps (func, SS) | T9, 567a583 |

What is open is listed, with its figure, in `signoff/pending`. The cell count is about twice the plan's estimate, for reasons given in `runs/first_synthesis.rst`, and within the sign-off's `size` bar. Turned R90 as planned, the sign SRAMs left the router no pin access, so they stand unturned in a 45 um spine (`runs/sign_sram_access.rst`).

## RTL freeze

The RTL is frozen at commit f488a55. Its last change held the partition's
assertions until a reset of four cycles has acted, because the top's gate
simulation starts every register at random and simulates the partitions as
RTL. Any later RTL change needs a reason from a report, a review or a failing
test, and is listed here with it. None has been made.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, the mutant check and the coverage check of both levels through the sign-off command, the shift ring check, takes the partition through global placement (the flow stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), runs the early sign-off of both levels and the floorplan and scan check with its failing demonstration.

`make` builds both levels through placement from the committed files, and `make final` takes both to GDS. `make views` writes each level's LEF and one Liberty view a corner, in a session of its own, and `make handoff` collects GDS, LEF, Liberty, netlist, SPEF, the constraints by mode and the chain description of both levels in `build/handoff/`. `make signoff` runs the sign-off command on both levels and then the project's own checks: the scan shift simulation (`make scan-shift`), the four-state reset check (`make reset-check`) and the flat timing, skew, group separation, utilization, SLVT and shift-mode IR checks (`make checks`, described in `doc/checks.rst`). Each own check has a `-demo` target that must fail on a spoiled input. `flow/README.md` describes the stages, the floorplans, the clock trees and the scan insertion, and `make pictures` writes the layout pictures in `runs/`. Make `build/` a link to a folder outside the checkout if you want the results kept elsewhere.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | everything seen at the ports of both levels: formats, packets, records, latency, resets, BIST, test modes |
| `doc/plan.rst` | the implementation plan: units, pipeline and latency, memories, clocks, floorplan, power |
| `doc/arithmetic.rst` | the dematcher's fixed-point arithmetic and the engine's carry scheme |
| `doc/constraints.rst` | clocks, modes, port budgets and timing exceptions |
| `doc/design_review.rst` | the review of the plan, with the test or run that covers each case |
| `tests/cases/README.rst` | the vector sets and their generator `model/gen_vectors.py` |

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` counts as signed off |
| Yosys 0.69 with `read_slang` | synthesis |
| OpenROAD | floorplan, placement, abstracts, checks |
| Verilator 5.046 | the bench, through `signoff`, and the scan shift simulation |
| Icarus Verilog 13 | the four-state reset check |
| OpenSTA (`sta`) | flat timing, skew and group separation |
| Python 3.11 | the reference model and vector generator |
| KLayout's Python module (`$PYTHON_EXE`) | layout pictures |
| GNU make | the flow and CI |

The ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.
