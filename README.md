# Firn-DDM

Firn-DDM is one slice of a probabilistic-shaping distribution dematcher for constant-composition shaped DP-64QAM. It takes 16 hard-decided amplitude labels and 16 sign bits per cycle at 1.0 GHz, deals 128-amplitude blocks to four copies of the hardened partition `dematch_partition`, rebuilds each block's data bits with arithmetic dematcher engines exactly as the transmit matcher's fixed-point arithmetic defines them, and returns them with the signs as 64-bit words at a fixed latency of 550 cycles. The top level `firn_ddm` holds the input stage, packet parser and schedule, dealer, a sign delay line in two SRAMs, the merge, memory BIST over all 14 SRAMs and the shift clock ring. It is built in ASAP7.

![Placed top level: four partitions around the spine](runs/firn_ddm_place_small.png)

The slice is placed at full size at both levels, and the partition is routed. Neither level is signed off.

## Targets

Figures name the run in `runs/README.rst` and the commit it was made at. Timing figures cross typical-only SRAM views and are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Throughput | 16 amplitudes per cycle | 16.000 | bench `test=workload`, 653e022 |
| Latency | fixed, at most 600 cycles | 550, every record in every bench run | bench, 653e022 |
| Partition setup slack, placed, SS | no worse than -50 ps at placement | +41.3 ps | P3, 194a979 |
| Top setup slack, placed, SS | no worse than -50 ps at placement | +211.0 ps | T4, c6ff53a |
| Partition outline | up to 1.3:1 at 54% | 149.9 x 117.2 um, 1.28:1, 49.4% placed | P3, 194a979 |
| Top outline | about 1.2:1, channels at most 10 um | 328.3 x 283.5 um, 1.16:1, 9.5 um channels, 45 um spine | T4, c6ff53a |
| Cells | about 112,000 placed (24,000 a partition, 16,000 top) | 51,381 a partition, 10,779 top, about 216,300 in all | P3, 194a979; T4, c6ff53a |
| SLVT share | at most 28% at each level | 0% partition, 0% top (placed) | P3, 194a979; T4, c6ff53a |
| Scan chains | at most 400 flops | 24 a partition, longest 374 | P3, 194a979 |
| Mutants | 26 of 30, 14 of 20 in control | top 25 of 30 and 18 of 20, partition 28 of 30 and 15 of 20 | sign-off `mutants`, 4b7f7f6 |
| Coverage | 90% of lines and branches | 100% lines, 98.95% branches | sign-off `coverage` on the bench, 9e22de4 |
| Partition setup and hold, routed, every mode, SS and FF | 0 ps or better | setup +12.0 ps, hold +1.1 ps (sign-off `slack`) | R2, f94929a |
| Partition skew and clock-pin slew | 80 ps, 60 ps at TT | 29 ps, 14 ps | R2, f94929a |
| Partition routing | no overflow, no DRC marker, M1 to M6 | 0 overflow, 0 markers, signals on M2 to M6 | R2, f94929a |
| Partition static IR drop | 0.4% | 1.15% VDD, 0.97% VSS (miss) | R2, f94929a |
| Top clock tree, routing and sign-off, group separation, flat timing, DRC, LVS | sign-off and own scripts | not run yet | |

What is open is listed, with its figure, in `signoff/pending`. The cell count is about twice the plan's estimate, for reasons given in `runs/first_synthesis.rst`. Turned R90 as planned, the sign SRAMs left the router no pin access, so they stand unturned in a 45 um spine (`runs/sign_sram_access.rst`).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench and the mutant check of both levels through the sign-off command, the shift ring check, takes the partition through global placement (the flow stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), runs the early sign-off of both levels and the floorplan and scan check with its failing demonstration. It took 12.7 minutes from a clean checkout on this 15-core machine (two lanes of 4 threads).

`make` builds both levels through placement from the committed files. `flow/README.md` describes the stages, the floorplans and the scan insertion, and `make pictures` writes the layout pictures in `runs/`. Make `build/` a link to a folder outside the checkout if you want the results kept elsewhere.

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
| Verilator 5.046 | the bench, through `signoff` |
| Python 3.11 | the reference model and vector generator |
| KLayout's Python module (`$PYTHON_EXE`) | layout pictures |
| GNU make | the flow and CI |

The ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.
