Timing constraints
==================

The slice is timed in four modes at two levels. Each level has one SDC per
mode and one SDC for the flow, all in ``constraints/``. Every file of a level
sets ``::sdc_mode`` and sources the level's common file, which is arranged by
clock and interface. Times are in ps and capacitances in fF, the units of the
ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
   * - ``firn_ddm.func.sdc``, ``.shift.sdc``, ``.capture.sdc``, ``.bist.sdc``
     - sign-off of the top, one mode each
   * - ``dematch_partition.func.sdc`` and the other three modes
     - sign-off of the partition
   * - ``firn_ddm.flow.sdc``, ``dematch_partition.flow.sdc``
     - synthesis, placement, clock tree and repair
   * - ``firn_ddm.common.sdc``, ``dematch_partition.common.sdc``
     - sourced by the files above

Clocks
------

``clk`` and ``test_clk`` enter at ports and are asynchronous to each other.
The five shift phases are generated from ``test_clk`` by the ring in
``u_test_clocking.u_shift_ring``. Each phase is one ring register followed by
a buffer, and its clock is defined on the buffer's output. The register's own
output stays a data net, because the ring logic reads it. The five group
multiplexers ahead of the trees select the phase while ``scan_en`` and
``test_mode`` are both high, and ``clk`` otherwise.

.. list-table:: Top clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Rise, fall
     - Modes
   * - ``clk``
     - port ``clk``
     - 1000
     - 0, 500
     - func, capture, bist, flow
   * - ``test_clk``
     - port ``test_clk``
     - 2000
     - 0, 1000
     - all
   * - ``shift_clk0`` to ``shift_clk4``
     - ``u_test_clocking.u_shift_ring.u_phase_buf<g>.u_buf/Y``
     - 10000
     - 2000g, 2000g + 4000
     - shift, flow

.. list-table:: Partition clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Rise, fall
     - Modes
   * - ``clk``
     - port ``clk``
     - 1000
     - 0, 500
     - func, capture, bist, flow
   * - ``shift_clk``
     - port ``clk``
     - 10000
     - 0, 4000
     - shift, flow

``test_clk`` is defined in every mode, because the ring and its two
synchronizers are clocked by it whatever the mode. In shift mode ``clk`` is
not defined at the top. It reaches nothing there, since every group
multiplexer passes its phase.

.. list-table:: Test pins by mode
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock at the groups
   * - func
     - 0
     - 0
     - ``clk``
   * - shift
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk4``
   * - capture
     - 1
     - 0
     - ``clk``
   * - bist
     - 0
     - 0
     - ``clk``

Uncertainty and derates
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup uncertainty, every clock
     - 30 ps
   * - Hold uncertainty, every clock
     - 8 ps
   * - Cell and net derate, early and late
     - 0.95 and 1.05
   * - Cell derate on the SRAM macros (``fakeram_256x64`` at the top,
       ``fakeregfile_*`` in the partition)
     - 0.90 and 1.10

The SRAM macros have only a typical view, so they carry twice the derate and
every slack through them is an estimate. The partition's own timing views
have all three corners and carry the ordinary derate at the top.

Shift phases and group separation
---------------------------------

The ring starts from zero, takes in two ones and then rotates on every
rising edge of ``test_clk``. Each bit is high for two cycles out of five, so
each phase is 10 ns long and 4 ns high, and phase g rises 2 ns after phase
g - 1. In
``create_generated_clock -edges`` terms, phase g uses the master edges
1 + 2g, 5 + 2g and 11 + 2g.

A path between groups is timed like any other path in shift mode. A path
from one group to the next (g to g + 1, or 4 to 0) has 2000 ps for setup, and a
path the other way has 2000 ps of hold margin. Both shrink by the difference
between the two trees' latencies. Adjacent groups (0-1, 1-2, 2-3, 3-4 and 4-0)
must therefore stay at least 1600 ps apart at the flops, at SS and at FF.
Because the phases leave the ring 2000 ps apart, the latencies from the ring
to the flops of two adjacent groups may differ by at most 400 ps. The same five trees carry ``clk`` in the other modes, where the skew
target is 100 ps across the hierarchy and 80 ps within a partition.

Top port budgets
----------------

Budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), so after the clock tree a
delay is taken against a reference register near the mean. Every input,
clocks included, is driven by ``BUFx2_ASAP7_75t_L``, and every output sees
5 fF. Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max
     - Output max
     - Modes
   * - ``in_*``
     - ``clk``
     - 650
     -
     - func, capture, bist, flow
   * - ``out_*``, ``bist_done``, ``bist_fail``
     - ``clk``
     - 
     - 500
     - func, capture, bist, flow
   * - ``in_*``, ``out_*``, ``bist_done``, ``bist_fail``
     - ``shift_clk0``
     - 650
     - 500
     - shift
   * - ``scan_in``, ``scan_out`` of group g
     - ``shift_clk<g>``
     - 4000
     - 4000
     - shift, flow
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 100
     - 100
     - func, capture, bist, flow
   * - ``test_mode``, ``scan_en``
     - ``clk``
     - 0, bounded by 5000
     -
     - flow

Group g takes ``scan_in`` and ``scan_out`` bits 0 to 9 for g = 0, and bits
24g - 14 to 24g + 9 for a partition group. The tester samples the scan
outputs only in shift mode. In the other modes the scan ports are still timed
against ``clk`` so that no port is left unconstrained. Their budget there is
100 ps, because the route from a south pin to a partition's ``scan_in`` must
also carry the delay that shift-mode hold takes against the partition's tree.
With 300 ps, run T6 met neither: hold repair stopped at setup, and shift hold
missed by 77.6 ps. In shift mode the data ports are timed against group 0's
phase for the same reason.

At the top, ``shift_clk1`` to ``shift_clk4`` reach no register outside the
partitions, so their scan budgets count from the phase's edge at the ring
rather than from a reference register. The partition's tree then adds to the
margin.

Partition port budgets
----------------------

The top drives every partition input from a register and samples every
partition output into a register. A partition budget is the top's share of
the cycle: its register, route, buffers and logic, and the skew between its
registers and the partition's. The partition keeps the rest.

The shares below were measured at the top's placement, at SS with the
derates, parasitics estimated from placement, ideal clocks and the
partition's own timing views. They come before any repair of these paths,
which can only shorten them. Each budget is the worst share plus 100 ps of
skew across the hierarchy, rounded up to the next 100 ps.

.. list-table:: Top share of a partition port path, at SS
   :header-rows: 1

   * - Partition ports
     - Worst top share (ps)
     - Budget (ps)
   * - ``blk_*``
     - 172
     - 500
   * - ``cfg_*``
     - 376
     - 500
   * - ``bist_mode``, ``bist_we``, ``bist_re``, ``bist_addr``, ``bist_data``
     - 316
     - 500
   * - ``rst_n``
     - 307
     - 500
   * - ``res_req``
     - 172
     - 500
   * - ``res_data``, ``res_k``, ``res_misfit``
     - 61
     - 500
   * - ``bist_fail``
     - 354
     - 500
   * - ``scan_in``, func, capture and bist
     - 100 + 373
     - 600
   * - ``scan_out``, func, capture and bist
     - 183 + 100
     - 400
   * - ``scan_in``, ``scan_out``, shift
     - 4000 + 373
     - 4500

The input share runs from the top register's clock to the partition pin, and
the output share from the partition pin to the top register's setup. The
longest inputs are ``cfg_*``, whose registers each drive the same bit of all
four partitions, and the longest output is ``bist_fail``, which passes the
BIST controller's fail logic before its register. The scan shares are the
top's port budget plus the route from the south pins, about 240 um to a
north-row partition. In shift mode both directions take 4500 ps, the larger
of the two.

The partition has 1000 - 30 - 500 = 470 ps from an input pin to its first
register and from its last register to an output pin. Every partition port is
registered next to its pin. At the smallest slew and load its views give at
most 69 ps of setup at a spine input and at most 135 ps from the clock pin to
a spine output, tree included, so it keeps over 300 ps of margin. The scan
ports have 370 ps (``scan_in``) and 570 ps (``scan_out``) in the modes other
than shift. The ``scan_in`` paths need that room, because shift-mode hold
against the partition's tree pads them with buffers. With 800 ps at ``scan_in``
the ECO stage of run R5 had to leave six endpoints under its 8 ps hold margin
(the worst at 1.8 ps), since their setup in the 1 GHz modes had under 30 ps
to spare.

.. list-table:: Partition budgets
   :header-rows: 1

   * - Ports
     - Input max
     - Output max
     - Clock
   * - ``rst_n``, ``blk_*``, ``cfg_*``, ``res_req``, ``bist_mode``,
       ``bist_we``, ``bist_re``, ``bist_addr``, ``bist_data``
     - 500
     -
     - ``clk``, or ``shift_clk`` in shift mode
   * - ``res_valid``, ``res_data``, ``res_k``, ``res_misfit``, ``bist_fail``
     -
     - 500
     - ``clk``, or ``shift_clk`` in shift mode
   * - ``scan_in``, ``scan_out``
     - 4500
     - 4500
     - ``shift_clk``, shift mode
   * - ``scan_in``, ``scan_out``
     - 600
     - 400
     - ``clk``, other modes
   * - ``test_mode``, ``scan_en``
     - 0, bounded by 5000
     -
     - ``clk``, flow only

The ``-min`` budgets are 0 at the partition too. Hold across the boundary is
closed at the top, where the real skew between the levels is known and the
partition's timing views give its pin constraints.

Asynchronous and static inputs
------------------------------

Each asynchronous input ends on a two-register synchronizer. It gets a
``set_max_delay -ignore_clock_latency`` of one cycle of the synchronizer's
clock, and its hold check is cut. It has no input delay in the sign-off modes.
The flow SDC gives it a zero input delay on the synchronizer's clock, so that
``check_setup`` in the flow counts the first stage as constrained, and the
bound still applies.

.. list-table::
   :header-rows: 1

   * - Port
     - Synchronizer
     - Clock
     - Bound
   * - ``rst_n``
     - ``u_reset.u_sync``
     - ``clk`` (group 0)
     - 1000
   * - ``bist_start``
     - ``u_bist.u_start_sync``
     - ``clk`` (group 0)
     - 1000
   * - ``test_rst_n``
     - ``u_test_clocking.u_shift_ring.u_reset_sync``
     - ``test_clk``
     - 2000
   * - ``test_shift``
     - ``u_test_clocking.u_shift_ring.u_run_sync``
     - ``test_clk``
     - 2000

``test_mode`` and ``scan_en`` change only while every clock is stopped. Each
sign-off mode holds them at its values by case analysis, which also sets the
group multiplexers. The flow SDC leaves them free, so that repair sees both
the functional and the shift paths. There they have a zero input delay on
``clk`` and a ``set_max_delay`` of 5000 ps. The scan enable alone has 579 ps
of setup at a partition pin, through its buffer tree, and a 1 GHz bound would
only make the flow rebuild that tree for speed that no mode uses. At the top
the delay counts from the clock's edge and not from a reference register,
because the static pins select the clock ahead of every register, and
``report_checks`` from them never ends once a reference pin lies behind the
multiplexers. At the
partition ``rst_n`` is a synchronous input from a top register and has an
ordinary budget.

Exceptions
----------

There is no multicycle path, no false path within a clock and no disabled
arc. Every exception in the files is listed here.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level, modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - both, sign-off modes
     - static pins, changed only with every clock stopped
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
       from ``rst_n``, ``bist_start``, ``test_rst_n``, ``test_shift``
     - top, all
     - asynchronous inputs, each taken by a two-register synchronizer
   * - ``create_generated_clock`` on ``u_phase_buf<g>.u_buf/Y``
     - top, shift and flow
     - the shift phases, defined after the ring registers
   * - ``set_clock_groups -logically_exclusive`` between ``clk`` and the
       shift phases
     - top, flow
     - both reach the group multiplexers, which pass one at a time
   * - ``set_clock_groups -physically_exclusive`` between ``clk`` and
       ``shift_clk``
     - partition, flow
     - two clocks on one port, of which the top passes one at a time
   * - ``set_max_delay 5000`` from ``test_mode`` and ``scan_en``
     - both, flow
     - static pins, changed only with every clock stopped
   * - ``set_false_path -hold`` from ``test_mode`` and ``scan_en``
     - top, flow
     - static pins, changed only with every clock stopped. Timed from the clk
       edge, their hold check against the top's clock latency asked for
       3,582 hold buffers on the scan enable tree and ran out of buffers

Using the constraints in the flow
---------------------------------

Read the flow SDC for placement, then set ``::clock_tree_built`` to 1 after
the clock tree and read it once more, ahead of timing repair. The second read
propagates every clock and ties each port budget to a reference register near
the mean arrival. Do not read it a third
time in one session. Redefining a clock deletes the input delays that carry a
reference pin, and OpenSTA then crashes.

When you write the partition's timing views, set ``::timing_view`` to 1 before
reading the SDC. The clock port is then left undriven, because
``write_timing_model`` would add the driver's delay to every arc. Write each
corner's view in a session of its own.

With several corners loaded in one session, the latency of a generated clock
mixes the corners, and the shift phases take the slow corner's latency up to
the ring at the fast corner too. The flow's hold repair on shift paths is
therefore slightly pessimistic. Sign-off times one corner in each session and
is the reference. No clock leaves the slice at a port, so there is no
forwarded clock to balance.

The SDC names these instances, which synthesis and the flow must keep under
these names (the buffers must not be removed):

.. list-table::
   :header-rows: 1

   * - Instance
     - Use
   * - ``u_test_clocking.u_shift_ring.u_phase_buf0.u_buf`` to ``u_phase_buf4.u_buf``
     - source pins (``Y``) of the shift phases
   * - ``u_test_clocking.u_group_mux0`` to ``u_group_mux4``
     - group multiplexers, set by the case analysis on the test pins

Sign-off configuration
----------------------

``signoff/firn_ddm.toml`` and ``signoff/dematch_partition.toml`` list the four
modes with these SDCs, ``func`` first. They add the budgets above as port
limits where the locked limits leave a port open, and give ``test_clk`` its
period and uncertainty in the modes other than shift. The top takes the
partition's views from the folder in ``partition_views``, so you can run an
early check of the top against other views with
``-D partition_views=FOLDER``.

The top's bump feed points for the IR check are written into
``signoff/firn_ddm.toml`` by ``signoff/bump_sources.py`` from the top's
layout. The grid is complete from the floorplan on. Run the script again
after every change of the grid or the outline::

   openroad -python -exit signoff/bump_sources.py build/firn_ddm/6_final.odb signoff/firn_ddm.toml

It places the bumps on a 50 um grid centred on the outline, with the
south-west bump, a VDD bump, at (10.5, 14.1) um, VDD and VSS alternating, and
puts one feed point on every M9 strap of the bump's net under its 16 um pad.
It stops with an error if a bump has no strap of its net under it. The script
replaces only its own table, from its marker line to the end of the VSS list,
and keeps every other line of the file, so keep your own entries ahead of the
marker. It stops without writing on any line inside the table that it did not
write.
