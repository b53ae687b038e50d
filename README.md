# Firn-DDM

Firn-DDM is one slice of a probabilistic-shaping distribution dematcher for constant-composition shaped DP-64QAM. It takes 16 hard-decided amplitude labels and 16 sign bits per cycle at 1.0 GHz, deals 128-amplitude blocks to four copies of the hardened partition `dematch_partition`, rebuilds each block's data bits with arithmetic dematcher engines exactly as the transmit matcher's fixed-point arithmetic defines them, and returns them with the signs as 64-bit words at a fixed latency of 550 cycles. The top level `firn_ddm` holds the input stage, packet parser and schedule, dealer, a sign delay line in two SRAMs, the merge, memory BIST over all 14 SRAMs and the shift clock ring. It is built in ASAP7.

![Placed top level: four partitions around the spine](runs/firn_ddm_place_small.png)

The slice is built at full size at both levels and routed to GDS. The partition passes every sign-off check but hold on two scan input ports (-3.6 ps at FF). The top, routed against the partition's views, passes sign-off's placement, grid, routing, power, logic and clock checks, and misses on scan-port timing, eight slew limits and the static IR drop beside the sign SRAMs. Neither level is signed off.

## Targets

Figures name the run in `runs/README.rst` and the commit it was made at. Timing figures cross typical-only SRAM views and are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput | 16 amplitudes per cycle | 16.000 | bench `test=workload`, ce93cb6 |
| Latency | fixed, at most 600 cycles | 550 on every record (goal `bench_latency_cycles`) | bench `test=workload`, ce93cb6 |
| Partition setup and hold, routed, every mode, SS, TT and FF | 0 ps or better | setup +14.4 ps, hold -3.6 ps at FF on `scan_in[1]` (miss) | R4, 960ad22 |
| Partition skew and clock-pin slew | 80 ps, 60 ps at TT | 23 ps (sign-off), 14 ps | R4, 960ad22 |
| Partition static IR drop | 0.4% of the slice's 3% | 0.34% VDD | R4, 960ad22 |
| Partition DRC, LVS, equivalence, RTL match, crossings, gate simulation | pass | pass | R4, 960ad22 |
| Partition routing | no overflow, no DRC marker, M1 to M6 | 0 overflow, 0 markers, signals on M2 to M6 | R4, 960ad22 |
| Partition outline | up to 1.3:1 at 54% | 149.9 x 117.2 um, 1.28:1, 51.8% | R4, 960ad22 |
| Top outline | about 1.2:1, channels at most 10 um | 328.3 x 283.5 um, 1.16:1, 9.5 um channels, 45 um spine | T6, 22adb50 |
| Top setup and hold, routed, every mode | 0 ps or better | setup -19.1 ps (func, partition scan inputs), hold -77.6 ps (shift, `scan_in[34]`), -6.0 ps (BIST start) (misses) | T6, 22adb50 |
| Top routing | no overflow, no DRC marker, M1 to M7, M8 and M9 for power | 0 overflow, 0 markers | T6, 22adb50 |
| Top static IR drop | 2% of the slice's 3% | 12.19% VDD beside the sign SRAMs (miss) | T6, 22adb50 |
| Cells | about 112,000 placed (24,000 a partition, 16,000 top) | 54,485 a partition and 13,866 at the top, routed, 231,806 in all | R4, 960ad22; T6, 22adb50 |
| SLVT share | at most 28% at each level | 0.03% partition, 0.68% top | R4, 960ad22; T6, 22adb50 |
| Scan chains | at most 400 flops | 24 a partition, longest 374; the scan shift simulation passes on every chain | R4, 960ad22 |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 | sign-off `mutants`, ce93cb6 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches at both levels | sign-off `coverage`, ce93cb6 |
| Shift group separation at the flops, SS and FF | at least 1.6 ns | 1.728 ns (SS), 1.825 ns (FF) | T6, 22adb50 |
| Skew across the hierarchy | 100 ps | 155.5 ps at SS, 111.0 ps at FF (miss); 39.5 ps inside a partition | T6, 22adb50 |
| Flat timing across the hierarchy | met at SS and FF, every mode | setup met, hold -40.9 ps at SS on top scan ports (miss) | T6, 22adb50 |

What is open is listed, with its figure, in `signoff/pending`. The cell count is about twice the plan's estimate, for reasons given in `runs/first_synthesis.rst`, and within the sign-off's `size` bar. Turned R90 as planned, the sign SRAMs left the router no pin access, so they stand unturned in a 45 um spine (`runs/sign_sram_access.rst`).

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
