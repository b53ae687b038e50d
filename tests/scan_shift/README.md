# Scan shift simulation

The scan check simulates the netlist of a level and drives every scan chain the way `doc/interface.rst` describes it under "Test modes". It loads a pattern, compares every scan flop with the chain description, captures one pulse of `clk`, and unloads the captured states while it loads a second pattern. The flops are read by hierarchical reference into the netlist, so a miss names the flop, its chain and its position.

## Running the check

You run a level with `tests/scan_shift/run.sh LEVEL [NETLIST] [CHAINS]`, or both levels with `make scan-shift`.

| Level | Netlist by default | Chain description by default |
|---|---|---|
| `dematch_partition` | `build/dematch_partition/6_final.v` | `build/dematch_partition/scan_chains.txt` |
| `firn_ddm` | `build/firn_ddm/6_final.v`, which must exist unless you name a netlist | `build/firn_ddm/scan_chains.txt` |

At the top, the four partition instances are simulated with the partition netlist and its chain description (`build/dematch_partition/6_final.v` and `scan_chains.txt`, or `PARTITION_NETLIST` and `PARTITION_CHAINS` if set). Until the routed top exists, run the placed one:

    make scan-shift SCAN_TOP_NETLIST=build/firn_ddm/3_place.v

The script prints each step and ends with `SCAN PASS` or `SCAN FAIL`. It exits non-zero on any miss, a missing file or tool, a Verilator error or a time-out (1,500 s for the build, 600 s for the simulation). The log is `build/scan/LEVEL/run.log`. A run with another chain description writes into a subfolder named after the file.

## Model

The cells come from the TT Liberty files of the LVT, RVT and SLVT libraries, which yosys turns into Verilog modules with `read_liberty`. The kit's own Verilog models of the flops use UDP tables, which Verilator does not accept. Filler, decap and tap cells have no Liberty function and are added as empty modules. The register files and the sign SRAM use the models in `sim/macros/`.

Verilator builds the model once for each netlist in `build/scan/LEVEL/model` and reuses it as long as the netlist, the bench and the cell models are unchanged, so a second run with another chain description takes seconds. The C++ is compiled without optimization, because the build dominates the run time. The partition module is kept out of line at the top, so its code is compiled once for the four instances.

## Chain description

`scan_chains.py data` reads the description in the format given in `flow/README.md` under "Scan" and matches it with the netlist before anything is simulated. Every described flop must be a scan flop (`SDF*` cell) of the netlist, and every scan flop of the netlist must stand in exactly one chain. At the top, a chain that passes through `u_partition{g}` is expanded with the partition's chain and placed in group g + 1. The pass-through ports are taken as non-inverting.

## Steps

A load shifts as many pulses as the longest chain holds (374). A shorter chain first receives random pad bits, which have left the chain by the end of the load.

| Step | Clocks | Check |
|---|---|---|
| load A | `scan_en` = 1, `test_mode` = 1 | every flop holds its bit of pattern A, with the polarity of its position |
| capture | `scan_en` = 0, one pulse of `clk` | every scan flop holds the value that its `D` pin had just before the pulse |
| unload and load B | `scan_en` = 1 | each bit at `scan_out` is the captured state of the flop at that distance from the end of the chain, with the polarity of that flop and of the output, then the pad bits of pattern B, and every flop holds its bit of pattern B at the end |

At the partition, the bench clocks `clk` at 100 MHz with pulses 4 ns high and changes `scan_in` 1 ns before each rising edge.

At the top, the shift clocks come from the ring. The bench resets the ring with `test_clk` running, sets `test_mode` and then `scan_en` with `clk` low, and raises `test_shift` at a falling edge of `test_clk`. If edge S is the first rising edge of `test_clk` that samples `test_shift` high, group g must rise at edges S + 2 + g + 5r for pulse r. The bench drives the next bit of each chain at the falling edge before its group rises and checks every group edge against that rule. It lowers `test_shift` at the falling edge after the last rising edge of group 0 and waits 12 `test_clk` cycles, after which every group must have had exactly as many pulses as the load needs and every group clock must be low. `scan_en` changes only with the ring parked and `clk` low.

## Shift dump

The run writes `build/scan/LEVEL/shift.vcd` for the shift-mode power and IR analysis. It holds 200 ns from the middle of load A, which is 20 pulses of every group at 100 MHz, and only the nets of the netlist top. At the top, the nets inside the partitions are left out, so you take their activity from the partition's own dump.

| Level | Nets | Size |
|---|---|---|
| `dematch_partition` | about 51,000 | about 4 MB |
| `firn_ddm` | about 11,000 | about 0.8 MB |

## Failing demonstration

`make scan-shift-demo` runs `demo.sh`. It checks the partition with its own description, then writes a copy (`build/scan/demo/scan_chains_swapped.txt`) with `scan_chains.py spoil`, in which two flops of one polarity in chain 0 swap places and a third flop has its polarity flipped. The two swapped positions are chosen where pattern A differs. The demonstration passes only if the check fails on the copy and names all three flops after load A.

## Limits

The simulation has no delays, so it shows the function of the chains, the capture and the ring protocol, but not hold or skew between the groups. Verilator has two states, so an unknown value captured from an uninitialized SRAM is not seen. The cell functions are those of the TT Liberty files.
