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
| `make abstract` | the partition's LEF, Liberty views and clock latency reports from its final database |
| `make dematch_partition-cts` | the partition's clock tree, with setup and hold repair |
| `make LEVEL-route` | global and detailed routing |
| `make LEVEL-eco` | extraction of the routed database, hold and slew repair on it, and routing of the changes |
| `make LEVEL-final` | fill, final database, GDS and extracted timing |
| `make LEVEL-check` | the floorplan and scan check on the level's newest database |
| `make check-demo` | the same check on a spoiled copy of the partition, which must fail |
| `make sign-access` | router access and supply vias of the sign SRAMs, with a picture of their pin edge |
| `make ci` | everything that CI runs, with the time of each step |

`THREADS` (default 8) sets OpenROAD's thread count. Use `THREADS=4` when you run two levels side by side.

| Stage | Script | Writes to `build/LEVEL/` |
|---|---|---|
| synthesis | `flow/synth.tcl` | `1_synth.v`, `reports/synth_stat.txt` |
| floorplan | `flow/floorplan.tcl`, `flow/LEVEL/floorplan.tcl`, `flow/LEVEL/pdn.tcl` | `2_floorplan.odb` |
| global placement | `flow/global.tcl`, `flow/scan_stitch.tcl` | `3_1_global.odb`, `scan_chains.txt` |
| placement | `flow/place.tcl`, `flow/report.tcl` | `3_place.odb`, `3_place.v`, `reports/place_*.txt` |
| abstract | `flow/abstract.tcl` | `LEVEL.lef`, `LEVEL_{SS,TT,FF}.lib`, `reports/view_latency_{SS,TT,FF}.txt` |
| clock tree | `flow/cts.tcl`, `flow/LEVEL/clock.tcl` | `4_cts.odb`, `reports/cts_*.txt` |
| routing | `flow/route.tcl` | `5_1_global.odb`, `5_route.odb`, `reports/route_*` |
| ECO | `flow/extract.tcl`, `flow/eco_corner.tcl`, `flow/eco.tcl`, `flow/eco_procs.tcl` | `5_route.spef`, `5_eco_pN.{odb,spef}`, `eco_{SS,TT}.tcl`, `eco_result.txt`, `5_eco.odb`, `reports/eco_*` |
| final | `flow/final.tcl` | `6_final.{odb,def,v,gds,spef}`, `reports/final_*.txt` |

Logs go to `build/LEVEL/logs/`.

`flow/LEVEL/config.tcl` names the level's design, SRAMs and hardened blocks. Every other setting lives in `flow/LEVEL/settings/`, one file for each stage (`synth`, `floorplan`, `global`, `cts`, `route`, `eco`, `final`) and two that several stages share (`layers`, `repair`). A stage script reads its own files with `load_settings`, and its stamp covers only those files, so a floorplan setting no longer reruns synthesis. A setting that a stage reads without loading its file stops the stage as an unknown variable. `flow/platform.tcl` names the kit's files and `flow/setup.tcl` reads them.

## Synthesis

Synthesis maps for delay at the SS corner with a 1000 ps target. The logic is mapped to LVT cells only, and timing repair later swaps single cells to RVT or SLVT, so that SLVT is used only where a path needs it. Carries use the Kogge-Stone prefix in `flow/lcu_prefix.v` instead of the kit's adder cells, multipliers are Booth encoded, and the internal ABC run of `synth` is skipped. The coarse steps run on the RTL hierarchy, and the netlist is then flattened except for modules estimated above 2,000 gate equivalents. No module of the current RTL reaches that, so both netlists are flat, and instance names still show the RTL unit (`g_engine[0].u_engine...`). Register cells are named after the register with the suffix `_reg`.

`DFFHQx4` is excluded because it has no scan twin, so every flop is mapped to `DFFHQNx1`.

| Level | Cells at first synthesis | Cells now | Cell area now | Flops now |
|---|---|---|---|---|
| `dematch_partition` | 60,237 | 52,674 | 7,713 um2 | 8,953 |
| `firn_ddm`, without the partitions | 10,482 | 10,482 | 2,749 um2 | 2,197 |

## Scan

The floorplan stage swaps every `DFFHQN` flop for `SDFHx1_ASAP7_75t_L` (and a `DFFLQN` for `SDFLx1`), keeping its name and nets and tying `SE` to `scan_en`. Flops whose names match `scan_plain` stay plain: the shift ring (`*shift_ring*`) and the first stage of each synchronizer (`meta_q` in `sync_2ff`). A synchronizer's first stage is therefore never in a chain.

After global placement the flops are cut into vertical strips of equal count, one chain a strip. A chain runs up the west half of its strip and down the east half, so that both its ends lie near the port edge, and a `BUFx2` drives its `scan_out` port. Chains must hold at most 400 flops and lie in one clock group. A partition has 24 chains, of at most 374 flops for the RTL as it stands, and the top's own 2,186 scan flops form 10 chains of at most 219. At the top, the partitions' chains pass through to `scan_in[105:10]` and `scan_out[105:10]` without inversion between the top ports and the partition ports. The top's floorplan puts a `BUFx4f` between each partition's `scan_out` pin and its port. The timing-driven global placement keeps its own repair's changes, which rebuffer those long routes as the repair sees fit, and in T21 it replaced 50 of the 96 with buffers of its own.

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

Each SRAM has a 1.5 um halo, in which the rows are cut and a hard placement blockage keeps cells out. Signals route on M2 to M6. The grid has M1 and M2 rails, M5 straps (2.16 um pitch) and M6 straps (1.44 um pitch), and its M5 and M6 straps are the block's supply pins. The M5 straps end at the core edge, so that none lies in line with a port at the die edge.

Over each register file, dense M5 straps (0.384 um pitch) cross its M4 supply pins and rise to M6. They stop 2 um short of the pin edge, because a via stack closer than that takes the pins' access away. Sign-off counts each register file at 7.5 mW, drawn at one point of its pins. With the core straps alone (M6 at 4.32 um), the static drop at the composition table was 1.15% of VDD, against the partition's 0.4%. The same placed and routed database with the grid rebuilt gave these drops in sign-off's solver (estimates, since the register files have only a typical view):

| Grid | VDD | VSS |
|---|---|---|
| core straps only, M6 at 4.32 um | 1.15% | 0.97% |
| M5 at 0.54 um over the whole register files, M6 at 4.32 um | 0.51% | 0.50% |
| M5 at 0.54 um over the whole register files, M6 at 2.16 um | 0.39% | 0.40% |
| M5 at 0.384 um kept 2 um off the pin edge, M6 at 2.16 um | 0.35% | 0.37% |
| M5 at 0.384 um kept 2 um off the pin edge, M6 at 1.44 um (the grid now) | 0.33% | 0.34% |

## Top floorplan

The die is derived from the partition's real size (w by h): its width is 2w + 3 x 9.5 um and its height 2h + 45 um + 2 x 2 um, rounded up to the 0.54 um row pair. The channels between the partitions of a row and from the outer partitions to the west and east edges are drawn at 9.5 um, so that the macro placer's snapping to tracks keeps them under the 10 um limit. The spine between the rows holds the unturned sign SRAMs, 42 um tall, with a 1.5 um halo above and below, which makes it 45 um (45.14 um after rounding). 2 um remain to the north and south edges.

| Quantity | Value |
|---|---|
| partition | 149.904 x 117.180 um |
| die | 2 x 149.904 + 28.5 = 328.320 by 2 x 117.180 + 49 = 283.360, rounded to 283.500 um, aspect 1.16 |
| spine | 42 + 2 x 1.5 = 45 um, 45.14 um as drawn |

`u_partition0` and `u_partition1` form the north row as drawn (R0). `u_partition2` and `u_partition3` form the south row, mirrored about the x axis (MX), so that every partition's port edge faces the spine with the port order kept. The two sign SRAMs (`fakeram_256x64`) stand side by side at the spine's east end, with 3 um (two halos) between them. They start 6 um east of the east partitions' last signal pin, which the floorplan finds in the partition's abstract, so that they stand in front of the pin-free part of that edge. They are unturned (R0), which puts their pin edge on the west side, toward the merge. Because they fill the spine's height, everything that passes them runs on M5 to M7. Standing in front of the east partitions' `blk_*` pins, and later in the middle of the spine, they left global routing with thousands of overflowing edges around them (`runs/top_route.rst`). The floorplan then moves each SRAM up by less than one track, so that every pin center lies on an M4 and an M5 track.

You must not turn the sign SRAMs by a right angle. Each pin is a small M4 square inside the macro's M4 obstruction, and M4 only runs horizontally, so a turned SRAM leaves the router no access point on any pin. The floorplan check holds the SRAMs to R0.

| Ports | Edge | Range |
|---|---|---|
| `in_*` | west | the spine |
| `out_*` | east | the spine |
| `test_*`, `scan_*`, `bist_*` | south | the channel between `u_partition2` and `u_partition3` |
| `clk`, `rst_n` | north | the channel between `u_partition0` and `u_partition1` |

Signals route on M2 to M7. Power is meshed on M8 and M9 (1.6 um straps at a 5.4 um pitch). Each M5-to-M8 via stack keeps to two rows of cuts, because a stack across the whole M8 strap leaves M6 pads taller than M6's 640 nm limit. M5 straps feed the rails of the spine and channels, and M7 straps over the partitions join their M6 pins. Over each sign SRAM, seven pairs of M5 straps cross its flat M4 supply pins and drop from the M8 mesh. The straps start 3.4 um east of the SRAM's west pin edge. The spine's own M5 straps stop 2 um short of every macro, because a strap or via stack closer than that takes the pins' access away. Cells keep 2.5 um off the partitions, so that the outer rails of the spine's first and last rows still cross those straps. With 2.0 um those rails began exactly at the straps' ends, got no via, and run T6 read 12.19% of drop at their east end.

`make sign-access` runs the router's pin access on the SRAMs and their surroundings in the top floorplan, counts the supply vias on each SRAM's M4 pins and draws the pin edge of the west SRAM into `build/firn_ddm/sign_sram_access.png`. It must report 139 of 139 signal pins reached for each SRAM.

## Placement

Placement is judged at the SS corner with the flow constraints `constraints/LEVEL.flow.sdc`, which carry the 5% derates and the clock uncertainty. Global placement is timing and routability driven, and fanout is limited to 24 so that the scan enable gets a buffer tree rather than a chain. The floorplan stage stops when a supply pin is left unconnected or a macro lies outside the core or on another. The global stage stops when a constraint names nothing, and after stitching and legalization it stops on any unconstrained endpoint. The placement stage repairs slew, capacitance and fanout, legalizes, repairs setup and legalizes again. The target is a worst slack of -50 ps or better at each level.

| Level | Setup WNS at SS | TNS | Utilization | Flavours |
|---|---|---|---|---|
| `dematch_partition` | +59.8 ps | 0 | 49.4% of the core, macros included | 98.6% LVT, 1.4% RVT, no SLVT |
| `firn_ddm` | +170.1 ps | 0 | 11.6% of the core outside the macros | 98.0% LVT, 2.0% RVT, no SLVT |

The table holds the results for the RTL and constraints as they stand, with ideal clocks. `reports/place_summary.txt` gives WNS and TNS, the utilization, the share of each threshold flavour and the 20 worst endpoints with their depth and RTL unit, once over all paths and once between registers only. `reports/place_paths.txt` has the full worst paths.

The partition's abstract is written from `6_final.odb` and its SPEF with `flow/abstract.tcl`, in one OpenROAD session for each corner. The constraints are read with `::timing_view` set, which leaves the driving cell off the clock port, because `write_timing_model` would add its delay to every arc.

## Partition clock tree and routing

The partition goes on from `3_place.odb` through three more stages, which you run in order with `make dematch_partition-cts`, `make dematch_partition-route` and `make dematch_partition-final`. Each stage reads the slow (SS) and fast (FF) corners in one session, so that setup is repaired at SS and hold at both. The final stage adds the typical corner (TT) for the clock slew. The register files have a typical view only, which is read for every corner, and the flow SDC widens their derates to 10%.

### Clock tree

The tree is built by `clock_tree_synthesis` with a `BUFx12f` root and `BUFx4` and `BUFx12f` buffers, and its wires are estimated on M5. Sinks are clustered by ten within 30 um, which keeps the clock-pin slew at TT under 60 ps once routed. With the builder's own choice of 50 um, a few pins reached 72 ps.

The clock pins of the three register files (`rclk`, `wclk`) are taken off the clock net first, because the tree builder would otherwise give them a macro tree of their own, clocked apart from the flops. After the tree is built, each register file gets a `BUFx12f` of its own beside its nearest flop, fed from the net that drives that flop's leaf buffer. The register files then sit on the register tree at the depth of a leaf. Joining them straight to the nearest flop's leaf net was tried first, and the long leaf wire clocked them late with a slow edge, which cost hold on their write data at FF.

The flow SDC creates `shift_clk` on the same port as `clk`, and the tree builder stops on a second clock on one pin (CTS-0114). The partition therefore builds its tree under the func constraints (`cts_tree_mode`), which hold `clk` alone, and reads the flow SDC afterwards with `::clock_tree_built` set, which adds `shift_clk` with its clock groups and counts the port budgets from the real clock arrivals. The stage then stops unless `report_checks` finds no path between `clk` and `shift_clk` in either direction, so that no hold buffer serves two clocks that never run together. Deleting `shift_clk` and reading the SDC again, as the stage did up to run R6, left a session in which timing stopped with ORD-2018. The tree is built with `-apply_ndr none` to avoid ODB-0445 in the repair that follows.

Setup is repaired first, then hold with a 10 ps margin at both corners. Because the flow SDC leaves `scan_en` free, the scan shift hops (`QN` to the next flop's `SI`) are timed and repaired at FF like every other hold path.

### Top clock tree

The top builds its clock in `flow/firn_ddm/clock.tcl`, where `clk` enters in the north channel and reaches the five group multiplexers in the spine. The tree builder only builds the trees of `core_clk` (group 0, the top's registers and the sign SRAMs) and `test_clk` (the shift ring). Given the whole `clk` network, it balanced the multiplexers' one-sink outputs to the partitions against latencies that the partitions' views do not state, and inserted 1,434 delay buffers. With its default obstruction handling, it put the leaf buffers of the spine's registers in the east channel, 70 um from their sinks, so the top builds the trees with `-no_obstruction_aware`.

The script then places its own buffers:

| Net | Buffers |
|---|---|
| `clk`, from the port down the north channel | three `BUFx12f`, evenly spaced |
| each multiplexer output to a partition's `clk` pin | one `BUFx12f` at the multiplexer, one 3 um from the pin |

The four partitions' multiplexers are moved to the middle of the four partitions' `clk` pins before their branches are buffered, and every branch starts there. Left where the placer put them, the multiplexers sat 23 um south of that point and every branch started at a buffer 27 um west of it, so the east branches ran about 55 um longer, and in T18 `u_partition3`'s tree started 27.7 ps after `u_partition0`'s at SS. The release build T21 read the four `clk` pins within 11.6 ps at SS and 9.7 ps at FF on extracted wires.
| `core_clk`, at its root | `BUFx4` balance buffers, one at a time, while the slice's spread of clock arrivals falls at SS or FF, judged on global-route parasitics |

After the tree is built, any sink of a `test_clk` leaf more than 40 um from its buffer moves to a new `BUFx12f` at the far sinks' center. The ring's input synchronizers start by the test pins at the south edge and end at the ring in the spine, and one leaf across that span reached 109 ps of clock-pin slew at TT.

Then every `core_clk` leaf net and every net of the `test_clk` split whose sinks span more than 60 um along the wider axis is cut at the largest gap between its sinks, and the group farther from the driver gets a `BUFx12f` at its center. One `core_clk` leaf of the build T14 served flops 45 um west and 68 um east of its buffer and read 68.6 ps at TT. The `test_clk` split of T15 left the run synchronizer at the south edge on one net with two ring flops 107 um away, at 51.3 ps in T15 and 60.0 ps in the trial T16. Release 1.1 was built with the rule for `core_clk` leaves only.

The balance runs once the tree buffers are legal. The stage routes globally (about 10 s at the top), times `clk` at SS and FF on the global-route parasitics, and adds a buffer only while the spread from the earliest to the latest clock pin of the slice falls at the worse corner, or holds there and falls at the other. Each partition's pins count with the partition's own latency from `build/dematch_partition/reports/view_latency_{SS,FF}.txt`, which the abstract stage reports in the session that writes the views, with no driver on the clock port. The final stage's latency report counts a `BUFx2` driver on that port and read 30 ps high at SS in run T9. On T9's databases, the shift that the balance wants differed between global-route and extracted arrivals by 0.8 ps at SS and 2.1 ps at FF, although global routing reads every clock stage about 10% slow. The placement estimate, which the balance used up to T9, had been 77 ps off on T6. `scripts/clock_arrivals.tcl` prints the arrivals for such a comparison.

The top's flow SDC leaves hold from `scan_en` and `test_mode` unchecked. Timed from the `clk` edge against the tree, the check asked for 3,582 hold buffers on the scan enable tree and stopped the stage (RSZ-0060).

### Routing

Signals route on M2 to M6 and the clock on M4 to M6, so that nothing is routed above the block's M6 supply pins. Every layer loses 30% of its global-route capacity to leave room for the detailed router. After global routing, the stage repairs slew and load with 20% margin, then setup and hold, with global-route parasitics, legalizes and reroutes the changed nets. The setup repair there keeps every buffer, so that the hold buffers from the clock tree stage stay in place. Sign-off wants a buffer behind every input port, so any input port that still drives logic directly gets a `BUFx2` before legalization. The stage writes `5_1_global.odb` before detailed routing starts, so that you can judge a change at global route. The detailed router runs at most 64 iterations and writes its markers to `reports/route_drc.rpt`. The 20% margin is there because extraction put seven broadcast nets of run T9 up to 15% over a slew limit that this repair had met, and the ECO stage swapped their drivers on every run.

### ECO stage

The ECO stage repairs what only the extracted wires show. `flow/extract.tcl` extracts `5_route.odb` with the kit's OpenRCX rules in a session of its own, because extraction drops the router's patches from the database. `flow/eco_corner.tcl` then times the database with that extraction at SS and at TT, each in a session of its own, and writes what it finds to `eco_SS.tcl` and `eco_TT.tcl`: the hold endpoints under 8 ps, at SS also the endpoints with under 30 ps of setup slack and the drivers of nets over the slew limit. `flow/eco.tcl` reads the database at FF alone, adds those findings and pads each hold endpoint under 8 ps with one `BUFx2` at its pin, for up to four rounds, unless its setup slack at SS is under 30 ps. It then swaps each listed buffer driver for a `BUFx6f`, or puts a `BUFx4` halfway along an L-shaped route from another driver to its first far pin, on the route that crosses no macro or partition. The top runs up to four passes and the partition three. At the top, the first pass also takes off the flow's hold pads (`hold` followed by a number) on the paths from the `in_*` ports that no corner needs. Each corner's session lists those pads with their delay and the worst hold slack of every endpoint behind them, and a pad goes only if every such endpoint keeps 14 ps (the 8 ps margin and 6 ps for the wires that change) at SS, TT and FF after it. In T21 one of the 270 pads went (`hold4654`). The rest are needed, because the label registers are clocked about 41 ps after the port budgets' reference register at FF. Only the new and resized cells are legalized, the wires of every net whose pins or cells changed are removed, and global and detailed routing run incrementally.

That is one pass. The stage runs passes until one finds nothing to repair: pass N reads the result of pass N-1 (`5_eco_p(N-1).odb`, or `5_route.odb` for the first), extracts it and times it again at each corner in its own session, and writes `5_eco_pN.odb` only if it changed something. `eco_result.txt` holds each pass's result (`changed`, `converged` or `unconverged`). After `eco_max_passes` passes (3) that repaired, one more pass only counts what is left and the stage goes on with the last result. The stage copies the last result to `5_eco.odb`, which the final stage reads. The passes exist because inside a pass the pads' new wires are judged on placement estimates: in run T12 the second round read a padded shift path into `u_partition1` as met that the final extraction found 15.4 ps short at FF.

Each corner has a session of its own, as in sign-off. With SS and FF in one session, the shift clocks, which are divided on the ring, took the slow latency up to the divider at FF too, and the stage read shift-mode hold into the partitions at least 37 ps better than sign-off did (run T9). Timed at FF alone, T9's final database gave -16.9 ps on that path, as sign-off did, so the top no longer keeps a wider margin for shift paths.

Detailed routing of the changes can stop on a pin of an untouched net that has lost its access point (DRT-1231), or end with a few shorts beside a new cell. The stage then takes the wires off the nets of the failing pin, or off every net with a cell or a route guide within 2 um of each marker, moves any of its own cells there by ten rows, and routes again, up to four times. Routing a marker's own nets again had given the same shorts.

The stage pads the endpoints itself rather than with `repair_timing -hold`, because `insert_buffer` after `repair_timing` in one session stopped OpenROAD with signal 11. The slack that the stage prints after the repair uses placement estimates on the changed nets, and reads worse than the final extraction (-31.0 ps of setup against +3.0 ps on the partition of run R4).

### Final stage

The final stage fills the rows with filler and decap cells and writes `6_final.odb`, `6_final.def` and `6_final.v` before extraction, because `extract_parasitics` drops the router's patches. It streams `6_final.gds` with the kit's KLayout flow. The register files have no layout in the kit, so `GDS_ALLOW_EMPTY` is set to `fake.*` to let them stay empty in the GDS. The wires are then extracted with the kit's OpenRCX rules and timed at all three corners.

You can then run the layout and timing checks of sign-off on the final database:

```
signoff run signoff/dematch_partition.toml --only layout,timing -j 8 --out build/route11/signoff
```

### Targets and results

| Target | Value |
|---|---|
| skew at the flops and register files | at most 80 ps |
| setup at SS and hold at FF | met, with 5% derates and 30 ps (setup) and 8 ps (hold) uncertainty |
| routing layers | M1 to M6 |
| global-route overflow | none |
| detailed-route markers | none |
| clock-pin slew at TT | at most 60 ps |

The partition meets every target. The figures below are from sign-off's report of run R8 (commit 7172c7a) on `6_final.odb`, in every mode, with the register files timed by their typical view, so the figures that cross them are estimates.

| Result | Value |
|---|---|
| setup WNS at SS | +130.2 ps, TNS 0 |
| worst hold | +8.1 ps at FF (+28.7 ps at SS) |
| clock latency at SS | 214 ps |
| skew at the flops and register files | 29.8 ps |
| worst clock-pin slew at TT | 13.2 ps |
| hold buffers | 1,590 at the clock stage, 96 at routing, 29 pads in the ECO |
| global-route overflow | 0 |
| detailed-route markers | 0 |
| wire | 272,372 um, 590,823 vias, none on M1 or above M6 |
| placed cells | 54,407, 8,128 um2, 54.4% of the core |
| static IR drop | 0.34% of VDD at the composition table, limit 0.4% |

The clock tree and routing stages took 1.6 and 23.7 minutes at 8 threads, and the ECO 21.3 minutes in three passes.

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
