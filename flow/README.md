# Firn-DDM implementation flow

The flow hardens the dematcher partition `dematch_partition` and then the slice `firn_ddm`, which holds four copies of it, on the ASAP7 kit. Yosys synthesizes each level and OpenROAD floorplans and places it, with Tcl scripts run stage by stage from the `Makefile` at the repository root. The partition is finished first, because the top reads its abstract (a LEF and one Liberty view for each corner).

## Running the flow

You run every stage through make. A stage is redone only when the content of one of its inputs changes, whatever the file dates say. Each stage keeps a list of its inputs' SHA-256 sums in `build/LEVEL/stamps/`, and that list is rewritten only when a sum differs, so an unchanged netlist or database stops the rebuild there.

| Target | Does |
|---|---|
| `make` | both levels through placement, with the partition's abstract in between |
| `make LEVEL-synth` | synthesis of one level (`dematch_partition` or `firn_ddm`) |
| `make LEVEL-floorplan` | die, macros, ports, taps and power grid |
| `make LEVEL-global` | global placement and scan stitching |
| `make LEVEL-place` | repair, detailed placement and the placement reports |
| `make abstract` | the partition's LEF and Liberty views from its placed database |
| `make LEVEL-check` | the floorplan and scan check on the level's newest database |
| `make check-demo` | the same check on a spoiled copy of the partition, which must fail |
| `make sign-access` | router access and supply vias of the turned sign SRAMs, with a picture of their pin edge |
| `make ci` | everything that CI runs, with the time of each step |

`THREADS` (default 8) sets OpenROAD's thread count. Use `THREADS=4` when you run two levels side by side.

| Stage | Script | Writes to `build/LEVEL/` |
|---|---|---|
| synthesis | `flow/synth.tcl` | `1_synth.v`, `reports/synth_stat.txt` |
| floorplan | `flow/floorplan.tcl`, `flow/LEVEL/floorplan.tcl`, `flow/LEVEL/pdn.tcl` | `2_floorplan.odb` |
| global placement | `flow/global.tcl`, `flow/scan_stitch.tcl` | `3_1_global.odb`, `scan_chains.txt` |
| placement | `flow/place.tcl`, `flow/report.tcl` | `3_place.odb`, `3_place.v`, `reports/place_*.txt` |
| abstract | `flow/abstract.tcl` | `dematch_partition.lef`, `dematch_partition_{SS,TT,FF}.lib` |

`flow/cts.tcl` and `flow/eco.tcl` are the starting points of the clock tree and of repair rounds, and have no make target yet. Logs go to `build/LEVEL/logs/`.

Settings live in `flow/LEVEL/config.tcl`, grouped by stage. `flow/platform.tcl` names the kit's files and `flow/setup.tcl` reads them.

## Synthesis

Synthesis maps for delay at the SS corner with a 1000 ps target. The logic is mapped to LVT cells only, and timing repair later swaps single cells to RVT or SLVT, so that SLVT is used only where a path needs it. Carries use the Kogge-Stone prefix in `flow/lcu_prefix.v` instead of the kit's adder cells, multipliers are Booth encoded, and the internal ABC run of `synth` is skipped. The coarse steps run on the RTL hierarchy, and the netlist is then flattened except for modules estimated above 2,000 gate equivalents. No module of the current RTL reaches that, so both netlists are flat, and instance names still show the RTL unit (`g_engine[0].u_engine...`). Register cells are named after the register with the suffix `_reg`.

`DFFHQx4` is excluded because it has no scan twin, so every flop is mapped to `DFFHQNx1`.

| Level | Cells at first synthesis | Cells now | Cell area now | Flops now |
|---|---|---|---|---|
| `dematch_partition` | 60,237 | 52,674 | 7,713 um2 | 8,953 |
| `firn_ddm`, without the partitions | 10,482 | 10,482 | 2,749 um2 | 2,197 |

## Scan

The floorplan stage swaps every `DFFHQN` flop for `SDFHx1_ASAP7_75t_L` (and a `DFFLQN` for `SDFLx1`), keeping its name and nets and tying `SE` to `scan_en`. Flops whose names match `scan_plain` stay plain: the shift ring (`*shift_ring*`) and the first stage of each synchronizer (`meta_q` in `sync_2ff`). A synchronizer's first stage is therefore never in a chain.

After global placement the flops are cut into vertical strips of equal count, one chain a strip. A chain runs up the west half of its strip and down the east half, so that both its ends lie near the port edge, and a `BUFx2` drives its `scan_out` port. Chains must hold at most 400 flops and lie in one clock group. A partition has 24 chains, of at most 374 flops for the RTL as it stands, and the top's own 2,186 scan flops form 10 chains of at most 219. At the top, the partitions' chains pass through to `scan_in[105:10]`.

`build/LEVEL/scan_chains.txt` describes the chains for hand-off, and the floorplan check compares it with the chains that it traces. A `chain` line gives the ports, the group and the length, and the flops follow in shift order, first flop next to `scan_in`. Because `SDFHx1` has only `QN`, a chain inverts at every flop: a flop marked `inverted` holds the inverse of the bit that entered at `scan_in`, and `output inverted` means the bit leaves `scan_out` inverted.

## Partition floorplan

The core area is the scan netlist's cell area, grown by 10% for the tree and repair, plus the SRAM area, at 54% utilization. The core is 1.29 times wider than tall, and a margin of 1.08 um (four rows) surrounds it.

| Quantity | Value |
|---|---|
| cell area after the scan swap | 7,774 um2 |
| SRAM area | 617 um2 |
| core area, (7,774 x 1.10 + 617) / 0.54 | 16,994 um2 |
| core | 147.744 x 115.020 um |
| die | 149.904 x 117.180 um |

The table holds the numbers for the RTL as it stands. The floorplan stage derives them again from each new netlist, and the top follows the partition's real size.

Every port is on the south edge, which faces the spine at the top. From west to east: `blk_*` (2 to 30% of the edge), `cfg_*` (30 to 44%), reset, test and BIST ports (44 to 49%), `clk` at the middle, `scan_*` (51 to 62%) and `res_*` (62 to 98%). Ports are on M5.

| SRAM | Master | Place | Orientation | Pins face |
|---|---|---|---|---|
| block queue | `fakeregfile_128x64` | south-west corner | MY | east |
| composition table | `fakeregfile_32x46` | west edge, above the block queue | MY | east |
| output bit queue | `fakeregfile_64x64` | south-east corner | R0 | west |

Each SRAM has a 1.5 um halo, in which the rows are cut and a hard placement blockage keeps cells out. Signals route on M2 to M6. The grid has M1 and M2 rails, M5 straps (2.16 um pitch) and M6 straps (4.32 um pitch), and its M5 and M6 straps are the block's supply pins. The M5 straps cross the SRAMs' M4 supply pins, which are joined to them by vias. The M5 straps end at the core edge, so that none lies in line with a port at the die edge.

## Top floorplan

The die is derived from the partition's real size (w by h): its width is 2w + 3 x 9.5 um and its height 2h + 30 um + 2 x 2 um. The channels between the partitions of a row and from the outer partitions to the west and east edges are drawn at 9.5 um, so that the macro placer's snapping to tracks keeps them under the 10 um limit. The spine between the rows is 30 um, and 2 um remain to the north and south edges.

| Quantity | Value |
|---|---|
| partition | 149.904 x 117.180 um |
| die | 2 x 149.904 + 28.5 = 328.320 by 2 x 117.180 + 34 = 268.380 um, aspect 1.22 |

`u_partition0` and `u_partition1` form the north row as drawn (R0). `u_partition2` and `u_partition3` form the south row, mirrored about the x axis (MX), so that every partition's port edge faces the spine with the port order kept. The two sign SRAMs (`fakeram_256x64`) are turned R90, which makes them 42 um long and 16.72 um tall, and lie end to end along the north side of the spine's east half. Their pins then face down into the spine, where the merge sits. The macro placer does not snap a turned macro, so the floorplan shifts each SRAM until its pins stand on M5 tracks, which is how the router reaches them.

| Ports | Edge | Range |
|---|---|---|
| `in_*` | west | the spine |
| `out_*` | east | the spine |
| `test_*`, `scan_*`, `bist_*` | south | the channel between `u_partition2` and `u_partition3` |
| `clk`, `rst_n` | north | the channel between `u_partition0` and `u_partition1` |

Signals route on M2 to M7. Power is meshed on M8 and M9 (1.6 um straps at a 10.8 um pitch). M5 straps feed the rails of the spine and channels, M7 straps over the partitions join their M6 pins, and M6 straps over each turned SRAM cross its M4 supply pins, which run upright once the SRAM is turned. The spine's M5 straps stop 2 um short of every macro, and the first M6 strap over an SRAM stands 2 um from its pin edge, because a strap or via stack closer than that takes the pins' M5 access away.

`make sign-access` runs the router's pin access on the top floorplan, counts the supply vias on each turned SRAM's M4 pins and draws the pin edge of the west SRAM into `build/firn_ddm/sign_sram_access.png`.

## Placement

Placement is judged at the SS corner with the flow constraints `constraints/LEVEL.flow.sdc`, which carry the 5% derates and the clock uncertainty. Global placement is timing and routability driven, and fanout is limited to 24 so that the scan enable gets a buffer tree rather than a chain. The floorplan stage stops when a supply pin is left unconnected or a macro lies outside the core or on another. The global stage stops when a constraint names nothing, and after stitching and legalization it stops on any unconstrained endpoint. The placement stage repairs slew, capacitance and fanout, legalizes, repairs setup and legalizes again. The target is a worst slack of -50 ps or better at each level.

| Level | Setup WNS at SS | TNS | Utilization | Flavours |
|---|---|---|---|---|
| `dematch_partition` | +59.8 ps | 0 | 49.4% of the core, macros included | 98.6% LVT, 1.4% RVT, no SLVT |
| `firn_ddm` | +170.1 ps | 0 | 11.6% of the core outside the macros | 98.0% LVT, 2.0% RVT, no SLVT |

The table holds the results for the RTL and constraints as they stand, with ideal clocks. `reports/place_summary.txt` gives WNS and TNS, the utilization, the share of each threshold flavour and the 20 worst endpoints with their depth and RTL unit, once over all paths and once between registers only. `reports/place_paths.txt` has the full worst paths.

The partition's abstract is written from `3_place.odb` with `flow/abstract.tcl`, in one OpenROAD session for each corner. The constraints are read with `::timing_view` set, which leaves the driving cell off the clock port, because `write_timing_model` would add its delay to every arc.

## Checks

`scripts/check_floorplan.tcl` holds a database to the level's settings and fails on any miss:

- utilization and die aspect,
- each SRAM's orientation, the side its pins face and the core edges it must be flush with,
- a hard blockage over each macro's halo and no cell inside it,
- each port on its edge and inside its range,
- at the top, the row orientations, channels of at most 10 um and the spine height,
- the top routing layer, pins and wires under their layer limits and the supply pin layers,
- every chain traced from `scan_in` through buffers to its own `scan_out`, at most 400 flops, one clock root, no plain flop in it, every scan flop in a chain and the hand-off file in agreement.

`make check-demo` runs `tests/check_floorplan_demo.sh`, which turns the block queue to R0 and moves `res_valid` to the north edge with `tests/cases/spoil_floorplan.tcl`. It passes only if the check fails on exactly those items of the spoiled copy and passes them on the placed partition.

CI runs `.ci/run`, which calls `make ci` with an empty home folder. `make ci` runs two lanes of four threads side by side. One takes the partition through global placement and runs the early sign-off on it, the check demonstration and the floorplan check. The other runs sign-off's lock, design and bench checks on both levels, synthesizes the top and runs the early sign-off on its netlist. The steps and their times are written to `build/ci/times.txt`.
