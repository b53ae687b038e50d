Project checks
==============

The sign-off command times each level on its own and checks the power grid
at workload power. Six scripts of the project cover what it does not
measure: timing across the hierarchy with both levels flat, clock skew per
level and over the slice, the separation of the shift groups, the settling
delay of the static test pins, utilization with the SLVT share, and the IR
drop in shift mode. They read the final
layouts of both levels (``build/LEVEL/6_final.*``), print their progress and
figures, and end with ``PASS`` or ``FAIL``. A check exits with 1 when a
figure misses its limit and with 2 when an input is missing or cannot be
read, so a check that cannot run never passes. Scratch files and reports go
to ``build/checks/``.

Running the checks
------------------

You run the checks through make from the repository root.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Run time
   * - ``make checks-timing``
     - setup and hold in every mode at SS and FF, with the slice flat
     - 5 minutes for the partition alone, about 20 for the slice
   * - ``make checks-skew``
     - skew and insertion delay of ``clk`` in func mode
     - seconds, after the func sessions
   * - ``make checks-separation``
     - separation of adjacent shift groups in shift mode
     - seconds, after the shift sessions
   * - ``make checks-static``
     - delay from ``test_mode`` and ``scan_en`` to every scan enable and
       group multiplexer select at SS
     - seconds, after the func session at SS
   * - ``make checks-utilization``
     - utilization and threshold flavours of both levels
     - 5 seconds
   * - ``make checks-ir``
     - shift-mode power and static IR drop of both levels
     - 3 minutes for the partition, 2 for the top
   * - ``make checks``
     - all of the above
     -
   * - ``make checks-demo``
     - each check on a bad input, which it must fail
     -

The timing, skew and separation checks share one set of OpenSTA sessions,
one for each corner and mode, kept in ``build/checks/flat/LEVEL/CORNER_MODE``.
A session is rerun only when the content of a netlist, a SPEF, a constraint
file or the session script changes. No session or OpenROAD run uses more than
two threads, and make runs them one at a time unless you give ``-j``. Use
``make -k checks`` to see every check when one of them fails.

Flat timing
-----------

Each session reads the cells of one corner and the SRAM views, then the
top's and the partition's final netlists, and links ``firn_ddm`` flat. The
top's SPEF is read once and the partition's SPEF once for each instance
(``read_spef -path u_partition0`` and so on). The mode's sign-off SDC
(``constraints/firn_ddm.MODE.sdc``) is read with ``::clock_tree_built`` set,
which propagates every clock through both trees. The session writes the SDC
it applied to ``effective.sdc``, and the check reads the global derates back
from it. They must be 0.95 early and 1.05 late.

The session also counts the drivers that the SPEFs leave without
parasitics. A driver that is only partly annotated shows that the two levels'
SPEFs were not joined at a partition pin, and it fails the check. Drivers
without any parasitics are only counted, because they drive no net. In the
partition these are the clock tree's dummy loads and a few buffers whose
output is unconnected.

The port budgets count from the reference register that sign-off chose in
its own session of the same mode and corner. Sign-off times the top with the
partitions as timing views, so its mean clock arrival leaves the
partitions' registers out, and a mean over the flat slice lay 15.7 ps later
in run T15. The session therefore reads the ``-reference_pin`` of every
clock from ``build/signoff/firn_ddm/timing/MODE/CORNER/effective.sdc`` and
uses it in place of ``at_mean_arrival``. A clock that sign-off gives no
reference pin, such as ``shift_clk1`` to ``shift_clk4``, whose registers lie
only in the partitions, counts from its edge as it does in sign-off. The
session stops on a missing file, a line that it cannot read, two reference
pins for one clock or a pin that the flat netlist lacks, and
``make checks-reference-demo`` shows it stopping on a spoiled line. The flat
checks therefore run only after the top's sign-off.

A session holds one mode only. OpenSTA can hold several modes in one
session, but the port budgets take their reference register from the
propagated tree while the SDC is read, and with several modes loaded the
budgets lose their reference latency or leak into the other modes. Each
mode therefore gets a session of its own, and each session loads one corner.

The check passes when the setup and hold WNS are at least 0 ps in every mode
at both corners. It also lists the worst setup and hold paths that pass a
partition pin. The route column names the parts that a path runs through
(``top > u_partition2``, for example).

Clock skew
----------

The latency of a clock pin is taken midway between the early and the late
arrival of the rising edge, with the derates applied. Every register clock
pin and every SRAM clock pin (``rclk``, ``wclk`` and ``clk``) on ``clk`` is
counted. The skew of a set of pins is its latest latency minus its earliest,
and the insertion delay range is the earliest and latest latency.

.. list-table::
   :header-rows: 1

   * - Set
     - Limit (ps)
   * - each partition instance
     - 80
   * - the top's own registers and SRAMs
     - 100
   * - the whole slice
     - 100

The ring registers of the shift clocks run on ``test_clk`` and are left out.
A register or SRAM that has no ``clk`` arrival at all fails the check.

Group separation
----------------

In shift mode group 0 is the top's registers and SRAMs, and group g + 1 is
``u_partition{g}``. Each flop of group g must carry ``shift_clk{g}`` and no
other clock. Its latency is the arrival counted from the phase's nominal
rising edge at 2000g ps. It therefore includes the path from ``test_clk``
through the ring and the group's tree. The separation of group g from the group
after it is

   separation = 2000 ps + earliest latency in the next group - latest latency in group g

where the earliest latency is the early arrival and the latest is the late
arrival. The group after 4 is group 0 of the next rotation, at the same
offset. Every pair (0-1, 1-2, 2-3, 3-4 and 4-0) must be at least 1600 ps
apart at SS and at FF.

Settling of the static test pins
--------------------------------

``test_mode`` and ``scan_en`` select every group's clock and drive the SE pin
of every scan flop, and every mode holds them by case analysis, so no
sign-off check times them. The func session of the slice frees both pins
after its other reports, gives them a zero input delay from the ``clk`` edge,
and lists the latest arrival, rising or falling and with the 5% late derate,
at the SE pin of every ``SDFH`` flop and at both select pins (``A2`` and
``B2``) of the five group multiplexers. The check reads the SS session. It
passes when every listed pin has an arrival, all ten select pins are listed,
every group has scan enables, and no arrival exceeds 5,000 ps, the bound that
the flow's constraints set on both pins. The 10 ns wait of the scan
procedure in ``interface.rst`` is twice that bound.

Utilization and threshold flavours
----------------------------------

The check reads ``build/LEVEL/6_final.odb`` of both levels. Utilization is
the area of the standard cells, taps included, plus the macros, over the core
area. Fill and decap cells are left out, and the figure therefore compares
with the floorplan's 54%. At the top the macros include the partitions, and the check
also gives the cells' share of the core outside the macros, but holds the top
to no limit.

The SLVT share is the count of ``_SL`` cells over every standard cell except
fill, decap and taps. It must be at most 28% at each level. The share of
each flavour (LVT, RVT, SLVT) is printed.

Shift-mode IR drop
------------------

The activity comes from the scan shift simulation, which writes
``build/scan/LEVEL/shift.vcd``. The check finds the design in the VCD as the
shallowest scope that holds ``scan_en``, ``scan_in`` and ``test_mode``, or
takes ``--scope``. OpenROAD reads the SS cells, the final database, the SPEF
and the level's shift SDC, and ``read_vcd`` annotates the ports and any
instance pins that the VCD names. The simulation dumps the netlist's nets,
which ``read_vcd`` does not match, so the check measures the toggle density
and duty of every one-bit net in the VCD itself and sets them on the net's
driver. At least half of the register outputs must then carry activity from
the VCD. Otherwise the VCD was written for another netlist, and the check
stops.

OpenROAD then computes each instance's power. Each SRAM is counted at the
figure in the level's locked limits (``[power] macro_mw``, 2 mW), because the
register files have no power model of their own. The IR drop of the
partition is worst at a register file, and the verdict depends on this
estimate. You can give another figure with ``--macro-mw`` to see how much of
the drop it accounts for.

Every instance's power, SRAMs and partitions included, is multiplied by 1.25
before the grid is solved. The drop reported is therefore the drop at 1.25
times the shift power, which equals 1.25 times the drop at shift power
because the solve is linear. The check does not compare shift with
functional power. The functional side of the requirement is left to the
sign-off IR check, which runs at workload power.

The grid is fed as in the sign-off IR check. For the partition the sources
are the block's supply pins on their highest layer (M6). For the top they
are the bump feed points in ``signoff/firn_ddm.toml``, each taken as the
part of its M9 strap under a 16 um pad centered on the point. The sheet and
via resistances are the sign-off check's, because the kit's technology LEF
has none. The check stops when a feed point has no strap of its net under
it, which happens when the feed points were written for another outline. Run
``signoff/bump_sources.py`` on the final top before the check. Each rail is
solved at 0.63 V, and the drop is that of the worst node, in percent of
0.63 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit per rail
   * - partition drop
     - 0.4% (its locked limits)
   * - top drop, partitions drawing their own shift power
     - 2.0% (its locked limits)
   * - slice, top drop plus partition drop
     - 3%

You must run the partition first. The top takes the partition's total shift
power for each of the four instances and adds the partition's drop to its
own, rail by rail.

Development runs
----------------

Until the top is routed you can run the flat sessions in two other ways.
``FLAT_LEVEL=dematch_partition`` times the partition alone with its own
sign-off SDCs, which also gives its skew::

   make checks-timing checks-skew FLAT_LEVEL=dematch_partition

``FLAT_TOP_NETLIST=build/firn_ddm/3_place.v FLAT_TOP_SPEF=`` reads the placed
top without parasitics and leaves the clocks ideal. The sessions then run and
print their figures, but the timing, skew and separation checks always end
with ``FAIL``, because ideal clocks prove nothing about either tree.

The IR check takes ``--database``, ``--spef``, ``--vcd``, ``--scope`` and
``--config``, so you can try it on the placed top, whose grid is complete,
with feed points that ``signoff/bump_sources.py`` writes into a scratch copy
of ``signoff/firn_ddm.toml``::

   cp signoff/firn_ddm.toml build/checks/firn_ddm.toml
   openroad -python -exit signoff/bump_sources.py build/firn_ddm/3_place.odb build/checks/firn_ddm.toml
   scripts/checks/shift_ir.py firn_ddm --database build/firn_ddm/3_place.odb --spef '' \
     --config build/checks/firn_ddm.toml

Failing demonstrations
----------------------

Each ``-demo`` target runs a check on a bad input through
``scripts/checks/expect_fail.sh``. The target passes only when the check
exits with 1 and prints the expected ``FAIL`` line. A crash or a missing
input (status 2) does not count.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected line
   * - ``checks-timing-demo``
     - ``--min-slack 500``
     - func at SS fails
   * - ``checks-skew-demo``
     - ``--partition-limit 20``
     - the first partition fails
   * - ``checks-separation-demo``
     - ``--min-separation 2500``
     - pair 1-2 fails
   * - ``checks-static-demo``
     - ``--limit 100``
     - the scan enables of ``u_partition0`` fail
   * - ``checks-utilization-demo``
     - utilization target 45% on the partition
     - the utilization fails
   * - ``checks-ir-demo``
     - ``--limit 0.01`` on the partition
     - VDD fails

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/``
and then reads each view back. Give ``HANDOFF_DIR`` to write them elsewhere,
and ``HANDOFF_SOURCE`` to take the final layouts from a folder other than
``build``. The LEF and Liberty files come from ``make views``, which writes
the Liberty of each corner in a session of its own with no driving cell on
the clock ports.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout with the cell layouts merged (``6_final.gds``)
   * - ``LEVEL.lef``
     - abstract with the signal pins, the supply pins ``VDD`` and ``VSS`` and
       obstructions by layer
   * - ``LEVEL.v``
     - final netlist (``6_final.v``)
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models
   * - ``LEVEL.spef``
     - parasitics, extracted again from ``6_final.odb``
   * - ``LEVEL.func.sdc``, ``.shift.sdc``, ``.capture.sdc``, ``.bist.sdc``
     - sign-off constraints of each mode, one self-contained file a mode
   * - ``scan_chains.txt``
     - the level's chains, with the registers in shift order
   * - ``slice_chains.tsv``, top only
     - one row a chain of the whole slice

The kit's extraction rules hold a single RC model, so one SPEF serves SS, TT
and FF. Sign-off would time SS with the maximum RC model and FF with the
minimum. ``scripts/handoff/extract.tcl`` therefore stops when the rules hold
any other number of models, so that each corner can then be given its own.

The constraints of each mode are read in an OpenROAD session with the final
database and the SPEF at SS, TT and FF and with the clocks propagated, as in
sign-off, and ``write_sdc`` writes them back. The port budgets that
``at_mean_arrival`` works out become plain ``set_input_delay`` and
``set_output_delay`` lines. Their ``-reference_pin`` is the register whose
latency lies nearest the clock's mean at all three corners, so a budget stays
right at each corner. Budgets against a clock that reaches no register of the
level count from the clock edge (``shift_clk1`` to ``shift_clk4`` at the top,
which clock only the partitions). The files name no other file and need no Tcl
variable.

``scripts/handoff/chains.py`` writes ``slice_chains.tsv`` from both levels'
``scan_chains.txt`` and the top's shift constraints. A row gives the chain, its
ports, its group and shift clock, its length and its first and last register,
the first being next to ``scan_in``. A chain that passes through a partition
takes its length and registers from the partition's own chain, with the
instance in front (``u_partition0/...``). Group g + 1 is ``u_partition{g}``,
and the script fails when a chain's ports are timed against any clock but
``shift_clk{g}`` of its group.

``scripts/handoff/readback.py`` reads the views of one level back, each in a
session of its own:

.. list-table::
   :header-rows: 1

   * - View
     - Tool
     - Checks
   * - LEF
     - OpenROAD
     - the macro is of class ``BLOCK``, its signal pins are those of
       ``LEVEL_TT.lib``, ``VDD`` and ``VSS`` are power and ground pins,
       every pin has a metal shape and every metal layer up to the highest
       pin layer has an obstruction
   * - GDS
     - KLayout
     - one top cell, named after the level, with the abstract's outline, a
       layout cell for every master of the netlist and no empty cell but the
       SRAMs
   * - netlist, SPEF, Liberty
     - OpenSTA
     - the netlist links, each driver without parasitics drives no load, and
       at each corner the Liberty cell has the netlist's ports with their
       directions, ``VDD``, ``VSS`` and timing arcs
   * - SDC
     - OpenSTA
     - each mode file reads without a warning and times the design as the
       source constraints did

The last check compares two records, one written by the constraint session
with the source SDC loaded and one by the readback. Each lists the clocks with
their waveforms and sources, the case value and the worst setup and hold slack
of each port, and the WNS and TNS of the design. The two must be equal, and
they differ if a clock, generated clock, case analysis, exception or port
delay was lost. Any warning or error of a session fails the readback, except
those that the kit's own files raise, which ``scripts/handoff/run.py`` lists
with their reasons. The fill, decap and tap cells become black boxes in
OpenSTA, because they have no timing views, and that warning is accepted for
them only.

``make handoff-demo`` copies the partition's views to ``build/handoff-demo``,
cuts the LEF to its first half and expects the LEF readback to fail. It then
renames ``rst_n`` in the copy's func constraints and expects the func readback
to fail on the missing port.

On runs R6 and T9, with the views already written, ``make handoff`` took
12 minutes for the partition and 5 for the top, at four threads. On R8 and
T13 it ran at four threads beside the project checks and passed in 20.9
minutes, 14.2 for the partition and 6.6 for the top, counted from the log's
creation to the last readback log. ``make handoff-demo`` on R8's views then
failed the LEF readback and the func readback, as it must. On R9 and T15 it ran at four threads beside
the top's sign-off and passed in 12.3 minutes, from 00:20 to 00:32, and
``make handoff-demo`` on R9's views failed both readbacks again. Most of the time goes to the OpenSTA and OpenROAD sessions, eight a
level, which each read the cells and the SPEF at three corners.

.. list-table::
   :header-rows: 1

   * - Step
     - Partition (R8)
     - Top (T13)
   * - extraction
     - 0.5 min
     - 0.2 min
   * - constraints, four modes
     - 7.5 min
     - 3.6 min
   * - readback
     - 6.2 min
     - 2.9 min

Note that ``write_timing_model`` gives ``VDD`` and ``VSS`` as plain input
pins, not as supply pins, in the Liberty models. Timing through the SRAMs
rests on their typical views, so it is an estimate in all of these views.

Results of R14 and T23
----------------------

The checks ran on the final databases of the partition's run R14 and the
top's run T23, the release build of 1.3, with the slice flat. The SRAMs have
a typical view only, so every figure through them is an estimate. The latest
``clk`` pin of the slice is an SRAM clock pin, so the skew, insertion delay
and separation figures are estimates too.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Result
   * - setup WNS, func, capture and bist
     - +83.7 ps
     - +203.3 ps
     - pass
   * - setup WNS, shift
     - +850.5 ps
     - +911.2 ps
     - pass
   * - hold WNS, func, capture and bist
     - +28.2 ps
     - +8.0 ps
     - pass
   * - hold WNS, shift
     - +28.2 ps
     - +5.0 ps
     - pass
   * - skew of ``clk``, each partition, flops and register files
     - 40.9 ps
     - 24.5 ps
     - pass
   * - skew of ``clk``, the top's own registers and SRAMs
     - 63.6 ps
     - 54.9 ps
     - pass
   * - skew of ``clk``, the whole slice
     - 86.8 ps
     - 58.5 ps
     - pass
   * - insertion delay of ``clk``, the whole slice
     - 301.5 to 388.3 ps
     - 181.6 to 240.1 ps
     -
   * - smallest separation of adjacent shift groups
     - 1,840.9 ps (groups 4-0)
     - 1,903.9 ps (groups 4-0)
     - pass
   * - latest settling delay of ``test_mode`` and ``scan_en``
     - 1,429.8 ps
     -
     - pass
   * - utilization, partition
     - 54.3%
     -
     - pass
   * - utilization, top, with the macros and outside them
     - 80.0%, 10.0%
     -
     - no limit
   * - SLVT share, partition and top
     - 0.03% (16 cells), 0.06% (7 cells)
     -
     - pass
   * - shift IR drop at 1.25 times shift power, partition (VDD / VSS)
     - 0.140 / 0.142%
     -
     - pass
   * - shift IR drop at 1.25 times shift power, top (VDD / VSS)
     - 0.591 / 0.595%
     -
     - pass
   * - shift IR drop at 1.25 times shift power, slice (VDD / VSS)
     - 0.732 / 0.737%
     -
     - pass

The worst setup path at SS runs from ``in_label[24]`` to ``label[24]_reg``
and reads +83.7 ps, against sign-off's +83.6 ps, since the port budgets
count from sign-off's reference registers. The worst shift hold at FF,
+5.0 ps, runs from ``scan_in[57]`` into ``u_partition1``. Sign-off gives
``shift_clk1`` to ``shift_clk4`` no reference register, so those budgets
count from the clock's edge here too, and sign-off reads the same paths
through the partition's view. The paths from the partitions' result
registers to the top's ``u_merge`` registers have +11.8 ps or more of hold
at FF.

The same run passed the scan shift simulation of both final netlists (106
chains, 37,998 flops, no flop wrong), the reset check (1,313 edges in the
partition and 1,266 at the top) and the SRAM pin checks.

The shift power of the partition is 5.5 mW in the cells plus 6 mW in the
three register files. The worst node of both rails lies on the composition
table (``u_table.u_macro``), where the register file's 2.5 mW (after
scaling) enters the grid. At the top both rails are worst at the sign SRAM
``u_sign_delay.u_sign0.u_macro``, with the bump grid centred on the outline.

The skew in the table is the spread over every clock pin at once. It is
larger than a skew taken only between launching and capturing registers.

Limitations
-----------

- The flat sessions take the port budgets' reference registers from the
  top's sign-off run, so they cannot run before it, and they judge the
  budgets exactly as that run placed them, not against the flat slice's
  own mean arrival.
- The slice drop adds the top's worst node and the partition's worst node,
  which need not lie at one place, so it overstates the drop.
- The four partitions are taken to draw the same shift power, from the
  partition's own shift simulation.
- Each SRAM is counted at 2 mW in shift mode, although it is clocked at the
  shift rate only. The figure is the locked estimate and errs high.
- Pins that no VCD net drives get an activity that OpenSTA propagates. In
  the partition 8,883 of 9,127 register outputs carry the VCD's activity.
- The activity is the average over the time that the VCD covers, which is
  200 ns of the partition's scan simulation.
