# Four-state reset check

The reset check runs the RTL of a level in Icarus Verilog, which keeps X and Z, from power-up. Every input is driven to a defined value from time 0, so an unknown output can only come from state that the reset leaves unknown. The bench applies the resets as `doc/interface.rst` describes them under "Resets" and checks the outputs between clock edges from the point at which the reset must have acted.

## Running the check

You run a level with `tests/reset_check/run.sh LEVEL [RTL_FILE]`, or both levels with `make reset-check`. The script reads the file list from `designs/LEVEL.json` and adds the SRAM models from `sim/macros/` and, for the clock wrappers, the kit's AO and INVBUF cell models. A second argument replaces the RTL file that holds the same module. The script ends with `RESET PASS` or `RESET FAIL` and exits non-zero on a miss, a compile error or a time-out of 900 s. The log is `build/scan/reset/LEVEL/run.log`.

## Sequence

| Phase | Top level (`firn_ddm`) | Partition (`dematch_partition`) |
|---|---|---|
| power-up reset | `rst_n` low for 28 edges, `test_rst_n` low for 8 `test_clk` cycles with `test_clk` running | `rst_n` low for 12 edges |
| idle | 300 idle beats | 300 cycles without items |
| burst | profile 0 written (counts 42, 36, 28, 22 at k = 240), then three blocks at full rate | the same table write, then three blocks 32 cycles apart, each result requested 536 edges after its last word |
| results | 600 cycles, three records expected | 600 cycles, 12 result words expected |
| reset in traffic | `rst_n` low for 4 edges after 5 beats of a block, then 300 idle beats | `rst_n` low for 2 edges after 2 words of a block, then 300 cycles |

## Checks

Checking starts between edges 4 and 5, where edge 1 is the first edge that samples `rst_n` low, and runs to the end, about 1,300 edges.

| Level | Must be 0 or 1 | Must be zero while the valid output is low |
|---|---|---|
| `firn_ddm` | `out_valid`, `out_start`, `out_misfit`, `bist_done`, `bist_fail`, every bit of `out_data` | `out_data`, `out_misfit`, `out_start` |
| `dematch_partition` | `res_valid`, `res_misfit`, `bist_fail`, every bit of `res_data` and `res_k` | `res_data`, `res_k`, `res_misfit` |

The log also states up to which edge the outputs were unknown at power-up, which shows that the simulation did start from unknown state.

## Icarus and the RTL

Icarus compiles the RTL as it stands with `-g2012 -gsupported-assertions`. It has no support for concurrent assertions (`assert property`), which are therefore left out of the simulation. For a constant bit select inside an `always_comb` block it makes the block sensitive to the whole vector and notes this with a "sorry" message, which is harmless. The bench reduces each group of outputs with XOR to find an unknown bit, because Icarus returns 1 from `$isunknown` on a concatenation even when every bit is known.

## Failing demonstration

`make reset-check-demo` runs the top level with `tests/cases/reset_output_stage.sv`, a copy of `rtl/top/output_stage.sv` in which `busy_q` is left out of the reset. The check must fail with `out_valid` unknown.
