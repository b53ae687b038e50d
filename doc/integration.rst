Firn-DDM chip integration
=========================

``firn_ddm`` is delivered as one hard block: four ``dematch_partition``
copies in two rows on either side of a west-to-east spine, with the top's
logic and the two sign SRAMs in the spine. Its signals use M1 to M7 and its
power mesh M8 and M9. You place it on your floorplan, route to its pins at
the four edges, land your bumps and your M8 and M9 mesh on its supply
straps, and time it with its hand-off views. What the ports do is specified
in ``interface.rst``, and the floorplan and clocking are derived in
``plan.rst``. Every measured figure below stands in the table at the end,
with the run that measured it.

Outline and placement
---------------------

The outline is given in the figures table. The slice's own rows and tracks
start at its origin with the kit's offsets, so place its origin at a
multiple of 1.728 um in x and 2.16 um in y. That keeps its rows (0.054 um
sites, 0.54 um row pairs) and its M4, M5 and M7 pin tracks (0.048, 0.048 and
0.064 um pitch) on your grid, provided your chip takes the kit's track
offsets from its own origin. Place it unrotated (R0), as it was signed off.
Any other orientation moves the pin edges and changes which bump lands on
which strap, so the IR check must be run again.

The abstract (``firn_ddm.lef``) is written with bloated obstructions, which
cover every layer that the slice uses over the area it occupies, except at
the pins, as the partition's abstract does on M1 to M6. None of your signals
can therefore cross the slice. Inside, the partitions keep a 2.5 um halo and
the sign SRAMs a 1.5 um halo, and the slice's own cells keep 1.08 um off its
outline. The project sets no halo around the slice, so use your usual macro
halo. Keep your macros out of the space in front of each pin group, which
your router needs for the fan-out. The south group is the densest, with 220
pins in 8.5 um on two layers.

Pins
----

All signal pins lie on the outline. Positions are pin centres from the
slice's origin. Timing is at the slice's pins, counted from the mean arrival
of ``clk`` at its port registers (``constraints.rst``, "Top port budgets").

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Position (um)
     - Timing
   * - ``in_valid``, ``in_label[31:0]``, ``in_sign[15:0]``
     - 49
     - west
     - M4, 0.084 x 0.024 um
     - x 0.042, y 137.724 to 140.028 at a 0.048 pitch, ``in_valid`` lowest
     - ``clk``, input delay at most 650 ps
   * - ``out_valid``, ``out_start``, ``out_misfit``, ``out_data[63:0]``
     - 67
     - east
     - M4, 0.084 x 0.024 um
     - x 320.934, y 138.924 to 142.092 at a 0.048 pitch, ``out_valid``
       lowest
     - ``clk``, output delay at most 500 ps
   * - ``clk``, ``rst_n``
     - 2
     - north
     - M5, 0.024 x 0.084 um
     - y 278.058, x 160.476 (``rst_n``) and 160.524 (``clk``)
     - ``rst_n`` asynchronous
   * - ``scan_en``, ``test_mode``, ``bist_done``, ``test_shift``,
       ``test_clk``, ``test_rst_n``, ``bist_start``, ``bist_fail``
     - 8
     - south
     - M5, 0.024 x 0.084 um
     - y 0.042, x 156.252 to 160.476 in that order
     - ``bist_*`` outputs on ``clk`` (500 ps), the inputs asynchronous or
       static
   * - ``scan_in`` and ``scan_out`` bits 0 to 9, 34 to 57 and 82 to 105
       (groups 0, 2 and 4)
     - 116
     - south
     - M5, 0.024 x 0.084 um
     - y 0.042, x 156.300 to 164.700
     - group's shift phase, 4 ns each way
   * - ``scan_in`` and ``scan_out`` bits 10 to 33 and 58 to 81 (groups 1
       and 3)
     - 96
     - south
     - M7, 0.032 x 0.069 um
     - y 0.034, x 156.240 to 162.320
     - group's shift phase, 4 ns each way
   * - ``VDD``, ``VSS``
     - straps
     - whole outline
     - M9
     - see below
     -

The exact position of every pin is in the LEF and in ``6_final.def``.

Power
-----

The supply pins are the slice's M9 straps, 1.6 um wide, vertical and over
the full height. The M8 straps are horizontal, of the same width and pitch,
and also reach the outline. On both layers VDD and VSS run in pairs at a
5.4 um pitch, 0.4 um apart, with VSS centres at 3.08 + 5.4k um and VDD
centres at 5.08 + 5.4k um from the origin (x on M9, y on M8). Continue your
M8 and M9 mesh on the same centres, so that your straps meet the slice's at
its outline.

The IR figures in ``power.rst`` assume bumps on a 50 um grid centred on the
slice's outline, seven columns by six rows, with VDD and VSS alternating and
VDD at the south-west bump, (10.5, 14.1) um from the slice's origin. Each bump's 16 um pad feeds every M9
strap of its net under it. ``signoff/bump_sources.py`` writes these feed
points into the ``[power]`` table of ``signoff/firn_ddm.toml``. Land your
bumps on the same positions and nets. If your bump grid differs, write the
feed points again for your grid and run sign-off's ir check and
``make checks-ir``. The figures are measured with ideal supplies at the
bumps, so the drop in the package and the bumps comes on top of them.

Clocks
------

``clk`` enters at the north pin and runs down the channel between
``u_partition0`` and ``u_partition1`` through three ``BUFx12f`` to the five
group multiplexers in the spine, which feed the top's tree and the four
partitions' trees. The four partitions' multiplexers sit at the middle of
their four ``clk`` pins. The figures table gives the
insertion delay from the pin to the flops, the mean arrival at the port
registers and the reference register nearest that mean. The ``in_*`` and
``out_*`` budgets count from the reference register's clock arrival, so
balance your tree so that the flops that drive ``in_*`` and sample
``out_*`` are clocked at the same time as the slice's port registers. Any
difference comes out of the 650 ps and 500 ps. Sign-off holds every port
register within 50 ps of the mean and the slice's own skew within 100 ps.
No clock leaves the slice.

``test_clk`` enters at the south pin and clocks only the shift ring and its
synchronizers. It is asynchronous to ``clk``, so it needs no balance against
your tree.

Resets and configuration
------------------------

Bring the slice up in this order:

1. Hold ``test_mode``, ``scan_en``, ``test_shift`` and ``bist_start`` low,
   and run ``clk`` and ``test_clk``.
2. Hold ``rst_n`` low for at least four ``clk`` edges, and ``test_rst_n`` low
   for at least three ``test_clk`` edges. The two resets are independent and
   may overlap in any order. Each is released through two register stages
   of its own clock.
3. From the second edge after ``rst_n`` is sampled high, the slice accepts
   beats. Write every profile that the schedule will name, and the schedule,
   with configuration packets on the ``in_*`` pins (``interface.rst``,
   "Configuration packets") before the first block.

``rst_n`` alone clears the blocks in flight and sets the schedule back to
one entry, profile 0, but keeps the composition tables. A BIST run restarts
the data path as ``rst_n`` does and leaves every table word zero, so after it
you must write the profiles and the schedule again. Scan test leaves every
SRAM unknown and the sign delay undefined, so after it you must apply
``rst_n`` in func mode before you configure the slice.

Test pins
---------

The procedures for each mode are in ``test.rst``.

.. list-table::
   :header-rows: 1

   * - Pin
     - func
     - shift
     - capture
     - bist
   * - ``test_mode``
     - 0
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 0
     - 1
     - 0
     - 0
   * - ``test_shift``
     - 0
     - high during a load
     - 0
     - 0
   * - ``test_clk``
     - may stop with the ring parked
     - 500 MHz
     - may stop with the ring parked
     - may stop with the ring parked
   * - ``test_rst_n``
     - 1
     - 1
     - 1
     - 1
   * - ``scan_in``
     - tie low
     - tester
     - held
     - tie low
   * - ``scan_out``
     - unused, toggles with the flops
     - tester
     - unused
     - unused
   * - ``bist_start``
     - 0
     - 0
     - 0
     - rising edge starts a run
   * - ``bist_done``, ``bist_fail``
     - hold the last run's result, low after ``rst_n``
     - undefined
     - undefined
     - result at the end of the run

``test_mode`` and ``scan_en`` select the clock of every group, so you must
change them only with ``clk`` low and the ring parked.

Views for chip timing
---------------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL``
and reads every one of them back in OpenROAD, KLayout or OpenSTA. It fails
on any error and on any warning of a missing object.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``firn_ddm.gds``
     - layout. The kit has no layout of the SRAMs, so their cells are empty
       and you must merge your own SRAM layouts
   * - ``firn_ddm.lef``
     - abstract with pins, obstructions by layer and the VDD and VSS pins,
       for your floorplan and router
   * - ``firn_ddm_SS.lib``, ``firn_ddm_TT.lib``, ``firn_ddm_FF.lib``
     - timing models written from the routed and extracted layout, one corner
       a session and with no driver on the clock port, so their arcs carry
       the clock latency of their own corner
   * - ``firn_ddm.v``
     - netlist, which instantiates ``dematch_partition`` and the SRAMs
   * - ``firn_ddm.spef``
     - parasitics. The kit's extraction rules have one RC corner, so this
       file serves SS, TT and FF
   * - ``firn_ddm.func.sdc``, ``.shift.sdc``, ``.capture.sdc``, ``.bist.sdc``
     - constraints by mode, each complete in itself. The port budgets are
       resolved to plain ``set_input_delay`` and ``set_output_delay``
       commands, referenced to a clock pin where the budget follows the
       tree, so they read in a plain OpenSTA session
   * - ``scan_chains.txt``, ``slice_chains.tsv``
     - chain order and polarity of the level, and one row for each of the
       slice's 106 chains with its ports, group, shift clock, length and end
       registers

For sign-off timing of your chip, read both levels' netlists and SPEF files
flat, one corner a session, as ``scripts/checks/flat_sta.tcl`` does. The
Liberty models are for implementation, and they time every path between the
pins with that corner's latency.

The Liberty models carry no ``max_transition`` on their input pins, so a
tool that reads them does not check slew at those pins unless your
constraints set a limit. Set ``set_max_transition 320`` (ps) on your design,
which is the limit of the cells behind every input. The slice's own
constraints set 288 ps, 10% inside it, since release 1.2
(``firn_ddm.common.sdc``). In T23 no partition pin and no port of the slice
is over 288 ps. The worst pin is ``scan_out[50]`` at 286.5 ps at
SS (sign-off ``electrical``). The ``scan_out`` ports are driven across the
spine, so keep your load on them small: the
figure is at the constraints' port load.

The SRAMs have typical views only, which every corner reads with a 10%
derate. Every timing figure of a path that touches an SRAM, in the Liberty
models, in the flat timing and in sign-off, is therefore an estimate, and so
is every power and IR figure.

Figures
-------

Every figure below comes from the release build of 1.3, partition run R14
with top run T23 (``runs/release_1_3.rst``). Sign-off figures are from
``build/signoff/LEVEL/report.json``, and the flat figures from
``scripts/checks/clock_skew.py`` and ``flat_timing.py`` on the sessions in
``build/checks/flat/firn_ddm``. The latest ``clk`` pin at both corners is the
read clock pin of ``u_partition0/u_table.u_macro``, whose load comes from the
SRAM's typical view, so the insertion delay and the skew are estimates.

Sign-off counts the ``in_*`` and ``out_*`` budgets from a reference
register, the port register whose clock arrival lies nearest the mean of all
port registers at every corner. The table gives both the mean and that
register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Outline
     - 320.976 x 278.100 um, 89,263.4 um2, aspect 1.15, core margin 1.08 um
     - sign-off placement
   * - Partition outline
     - 146.232 x 114.480 um, R0 in the north row and MX in the south row
     - sign-off placement, ``6_final.def``
   * - Placed cells
     - 12,628 at the top and 54,399 in each partition
     - sign-off placement
   * - Signal pins
     - 338
     - ``build/firn_ddm/6_final.def``
   * - Supply straps on M9
     - 59 of VDD, 59 of VSS
     - ``build/firn_ddm/6_final.def``
   * - Bumps and feed points
     - 42 bumps, 21 of each net, with 69 VDD and 69 VSS feed points
     - ``signoff/firn_ddm.toml``
   * - Power at the full-rate workload, the four partitions included
     - 220.65 mW at SS, estimate
     - sign-off power, ``power.rst``
   * - Slice static drop at 1.25 times functional power (VDD / VSS)
     - 2.34 / 2.41%, limit 3%, estimate
     - ``power.rst``
   * - ``clk`` insertion delay, pin to flops and SRAM clock pins
     - 301.5 to 388.3 ps at SS, 181.6 to 240.1 ps at FF, estimate
     - ``clock_skew.py``
   * - ``clk`` mean arrival at the port registers
     - 317.8 ps at SS, 240.8 ps at TT, 197.6 ps at FF
     - sign-off clocks
   * - Reference register of the port budgets, func mode
     - ``blk_data[28]_reg`` at SS (291.1 to 344.6 ps, early to late),
       ``record_start_reg`` at TT, ``u_config.folded_q[16]_reg`` at FF
       (182.3 to 212.8 ps)
     - sign-off timing, ``effective.sdc``; arrivals from the flat sessions
   * - Port registers' spread from the mean, limit 50 ps
     - 20.5 ps at SS, 20.5 ps at TT, 21.5 ps at FF
     - sign-off clocks
   * - Slice skew of ``clk``, limit 100 ps
     - 86.8 ps at SS, 58.5 ps at FF, estimate
     - ``clock_skew.py``
   * - ``test_clk`` mean arrival at the ring
     - 109.2 ps at SS, 79.6 ps at TT, 63.3 ps at FF
     - sign-off clocks
   * - Worst setup, func and capture at SS
     - +83.6 ps, ``in_label[24]`` to ``label[24]_reg``
     - sign-off slack
   * - Worst hold, every mode at FF
     - +8.1 ps, ``data_words[140]_reg`` to ``data_words[10]_reg``
     - sign-off slack
   * - Worst hold, func, capture and bist at FF, flat
     - +8.0 ps
     - ``flat_timing.py``

The pin table agrees with T23's ``6_final.def``, group by group, and T23's
abstract (``build/firn_ddm/firn_ddm.lef``) is written from the same
database. No pin has moved since T11.
