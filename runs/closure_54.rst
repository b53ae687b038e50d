Closure at 54% utilization (R7, T10 to T12)
===========================================

These runs took the partition to the specification's 54% utilization, moved
the ECO's hold judgment to one corner a session, derived the top's clock
balance from global-route parasitics, strengthened the top's broadcast
drivers and derated the partitions' early arcs in the top's flow. All were
built with ``make`` from an empty build folder in a clone of the repository,
resumed after each fix from the stages that the fix left unchanged. Figures
are sign-off's unless a line names the flow or a project script. Every timing
figure that crosses an SRAM rests on typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Built from
     - Sign-off
   * - R7, partition
     - 7004288 (ECO onward from fcd46da)
     - SIGNOFF PASS in each of its five complete runs, run again whenever
       its stamp changed
   * - T10, top
     - 7d3b5bd
     - FAIL, one pin over the slew limit
   * - T11, top
     - 4cdaaf5, from the clock stage
     - FAIL on ``ir`` (feed points of the old die), then on ``levels`` (see below)
   * - T12, top
     - faeb6ad, from global placement
     - SIGNOFF OPEN, one shift-mode hold path

Partition outline at 54% (R7)
-----------------------------

The floorplan sizes the core from the scan netlist's cell area. It used to
allow 10% growth, and R6 grew 4.4% (7,777 um2 of cells in the scan netlist,
8,118 um2 of cells and taps in the final layout), so it stood at 51.4%. The
growth is now 4.4% (``cell_growth`` in ``flow/dematch_partition/settings/floorplan.tcl``):

.. list-table::
   :header-rows: 1

   * - Partition
     - R6
     - R7
   * - Core
     - 147.744 x 115.020 um
     - 144.072 x 112.320 um
   * - Die, aspect
     - 149.904 x 117.180 um, 1.28:1
     - 146.232 x 114.480 um, 1.28:1
   * - Die area (goal ``die_area_um2`` at most 16,800 um2)
     - 17,565.8 um2
     - 16,740.6 um2
   * - Utilization, cells, taps and register files over the core
     - 51.4%
     - 54.4%
   * - Cells, routed
     - 53,945
     - 54,406

R7 was judged at placement and at global route before detailed routing
started. Placement with ideal clocks read +168.3 ps of setup slack at 51.8%
(the repair buffers of later stages not yet in). Global routing had no
overflow, with these shares of each layer's capacity in use:

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         359897   164461     45.70%        0 /  0 /  0
   M3         476763   183105     38.41%        0 /  0 /  0
   M4         370879    76160     20.53%        0 /  0 /  0
   M5         336351    33337      9.91%        0 /  0 /  0
   M6         153255     6120      3.99%        0 /  0 /  0

The worst path at global route had +107.5 ps, from the write arbiter's turn
register to the output queue's write data, 20 cells deep:

.. code-block:: text

   107.5  20  u_write_arbiter -> (level)  u_write_arbiter.turn[0]_reg/CLK -> outq_write_data[42]_reg/D
   111.4  19  u_write_arbiter -> (level)  u_write_arbiter.turn[0]_reg/CLK -> outq_write_data[44]_reg/D
   118.9  18  g_engine[0].u_engine -> g_engine[1].u_engine.u_boundary_hi.g_select[3]  g_engine[0].u_engine.phase[1]_reg/CLK -> ...two_reg/D

Detailed routing converged to 0 markers. In ``dematch_partition_final.png``
the routing is densest beside the output bit queue in the south-east corner
and the block queue in the south-west, where the queues' words fan out, and
the logic now fills the core with only small gaps of filler.

Hold timed one corner a session
-------------------------------

Run T9 missed hold on one shift-mode path, ``scan_in[34]`` to
``u_partition1/scan_in[0]``, by 16.9 ps at FF. Its ECO stage had timed SS and
FF in one session, where the divided shift clocks take the slow latency up
to the ring at FF too, and read the path as met with its 20 ps margin, so at
least 37 ps better than sign-off. Timed in a session with FF alone, on T9's
final database and its extraction, the same path read:

.. list-table::
   :header-rows: 1

   * - T9, ``scan_in[34]`` to ``u_partition1/scan_in[0]``, shift
     - Sign-off
     - FF alone in the flow
     - TT alone in the flow
   * - Hold slack
     - -16.9 ps at FF, -1.1 ps at TT
     - -16.9 ps
     - -1.1 ps

The ECO stage now times SS and TT in sessions of their own
(``flow/eco_corner.tcl``) and pads at FF alone, and the top's 20 ps margin
for shift paths is gone. T10's ECO read hold at -61.5 ps (SS), -45.7 ps (TT)
and -38.9 ps (FF) on the routed top, padded 11 endpoints, and sign-off then
met hold at every corner of every mode.

The first R7 ECO stopped when it looked up a register file's bus pin by an
escaped pattern. ``flow/eco_procs.tcl`` now finds endpoints with
``sta::find_pin`` and a port's net through its terminal, and the stage was
run again.

Flow faults from the last runs
------------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Figure
     - Fix
   * - The partition's tree stage deleted ``shift_clk`` and read the SDC
       again
     - In a session that did so, timing stopped with ORD-2018
       (``Pin is not ITerm or BTerm``)
     - The tree is built under the func constraints, which hold ``clk``
       alone. With the flow SDC read afterwards, ``report_checks`` found no
       path between ``clk`` and ``shift_clk`` in either direction, so no hold
       buffer served that pair. The stage stops if one appears, and did so on
       a session with ``shift_clk`` added without its clock groups
   * - Every stage's stamp covered the level's whole ``config.tcl``
     - A floorplan setting reran synthesis
     - Settings by stage in ``flow/LEVEL/settings``, each stamp covering its
       own. Changing the top's clock script, as below, reran the top from
       its clock stage only
   * - 24 ``BUFx2`` with tied inputs and unconnected outputs in the partition
     - 24 ``BUFx2`` and their 24 ``TIELOx1`` in R6's netlist
     - The scan stitch removes each tie and buffer that fed a ``scan_out``
       port once the port is taken off them: 48 cells removed in R7, none left
   * - The ECO swapped the top's ``cfg_*`` broadcast drivers on every run
     - See below
     - See below

The top's broadcast drivers (T10)
---------------------------------

The route stage's ``repair_design`` got a 20% margin on slew and load,
because T9's extraction had put seven nets up to 15% over a limit that this
repair had met. T10 showed that the margin was not the cause. The repair
found 68 slew violations and mended them, but left the long nets from the
configuration buffers to the partitions alone. Run again on T10's global
route, with the same margin, it changed none of them:

.. list-table::
   :header-rows: 1

   * - T10, driver
     - Global route, before and after ``repair_design``
     - Routed, extracted
     - After the ECO
   * - ``place2445/Y`` (``cfg_data[25]``)
     - 258.6 ps
     - 357.0 ps
     - swapped for ``BUFx6f``
   * - ``place2454/Y``
     - 269.9 ps
     - 355.8 ps
     - swapped for ``BUFx6f``
   * - ``place2452/Y`` (``cfg_data[18]``)
     - 279.4 ps
     - 316.6 ps
     - 382.9 ps, untouched
   * - limit
     - 256 ps with the margin
     - 320 ps
     - 320 ps

The ECO swapped the seven drivers over the limit, and its own routing then
took ``cfg_data[18]``'s net from 39.3 to 49.2 fF. Sign-off of T10 failed on
that pin alone, in every mode at SS (-62.9 ps). Every other check that had
ended passed, ``slack`` among them.

The top's clock stage now swaps the driver of every net that reaches two or
more partitions for a ``BUFx6f``, or puts one beside a driver that is not a
buffer: 114 drivers on T10's placement. T11 is T10 rebuilt from the clock
stage with that change.

Top run T11
-----------

T11 is T10 rebuilt from the clock stage with the broadcast drivers
strengthened. The floorplan follows the new partition: the die is 320.976 x
278.100 um (1.15:1, 89,263 um2 against the goal of at most 90,000 um2), with
9.5 um channels and the 45 um spine. The balance added five ``BUFx4`` on
``core_clk`` (one more than T9 with the fixed offset) and stopped at the
sixth, which widened the slice's spread again:

.. code-block:: text

   CTS: with 5 balance buffers at SS, top 390.0 to 516.6 ps (mean 443.1), partitions 397.3 to 533.4 ps, spread 143.4 ps
   CTS: with 5 balance buffers at FF, top 235.2 to 327.7 ps (mean 270.5), partitions 239.7 to 327.3 ps, spread 92.5 ps

Global routing had no overflow, at most 15.6% of a layer's capacity in use
(M2). Setup read +35.1 ps at global route. The ECO stage found one net over
the slew limit at SS (the top's own ``scan_out[8]`` buffer, 363 ps), against
seven in T10, and padded seven hold endpoints:

.. list-table::
   :header-rows: 1

   * - Top, flow's extraction before the ECO
     - T10
     - T11
   * - Hold at SS, TT, FF
     - -61.5, -45.7, -38.9 ps
     - -60.5, -46.2, -40.0 ps
   * - Hold endpoints padded
     - 11
     - 7
   * - Nets over the slew limit at SS
     - 7
     - 1
   * - Detailed-route markers after the ECO
     - 0
     - 0

T11's first sign-off run passed every check but ``ir``, which stopped on its
input: two of the bump feed points in ``signoff/firn_ddm.toml`` lay beyond
the new die, since they had been written from T9's 328 um layout.

.. code-block:: text

   power.sources: ['M9', 323.68, 25.0] lies on no wire of VDD
   power.sources: ['M9', 327.08, 75.0] lies on no wire of VSS

``signoff/bump_sources.py`` wrote the points again from T11's final layout
(57 a rail), and the top's sign-off stage now runs it with ``--check`` before
the command, which failed on T9's layout and passed on T11's. Both levels'
sign-off ran again at commit f0b3c17.

The second run of T11's sign-off started while the partition's was being
run again for the stamp change, which empties the partition's report. The
top's run then found no partition report: its power check counted the four
partitions at 0 mW (15.8 mW in all, against 214.4 mW in the first run) and
its ``levels`` check failed with "no run of its own has judged this GDS".
``make signoff`` orders the two runs, and only the hand-started pair
overlapped, so this was a fault of the operation, not of the flow. The
figures of that run are not used. Its timing stood as in the first run:

.. code-block:: text

   check                           SS          TT          FF  worst path
   hold                          20.2        13.7         8.0  func: u_sign_delay.u_sign0.u_collar.wr_data[30]_reg/QN to ...u_macro/wd_in[30]
   setup                         43.0       135.3       182.8  func: in_label[3] to label[3]_reg/D

Flat timing of the slice (``make checks-timing``, both netlists and SPEFs
in one session a corner) then missed hold at FF in func, capture and bist,
where sign-off met it:

.. code-block:: text

   mode     corner  setup WNS        TNS   hold WNS        TNS  derates
   func     FF          178.8        0.0       -9.8      -45.1  0.95/1.05  FAIL

Every failing path runs from a partition's result register to the top's
merge register of the same bit, ``u_partition0/res_data[34]_reg`` to
``u_merge.res_data_q[34]_reg`` the worst. The partition's timing view holds
one table for early and late delays. Its arc from ``clk`` to
``res_data[34]`` read 185.2 ps at FF before derating, where the flat
partition took 155.5 ps from its ``clk`` pin to the port, so the views, and
with them the ECO, read that path at +10.8 ps. Removing the derates before
writing the view left the table unchanged, so the fix lies at the top: its
flow constraints derate the partitions' early arcs to 0.83
(``constraints/firn_ddm.flow.sdc``). On T11's database the flow then read
the path at -11.4 ps, 1.6 ps worse than flat timing, and the ECO pads it.
T12 is the top rebuilt from global placement with that constraint.

Top run T12
-----------

T12 kept T11's floorplan and rebuilt the top from global placement. The
clock stage padded 1,504 hold endpoints (T11: 1,459) and the route stage 158
more, the boundary paths among them. Global routing had no overflow
(9.9% of the capacity in use), setup read +35.5 ps there, and the ECO stage
padded 41 endpoints and swapped three drivers of the top's own scan ports.
Detailed routing of the changes ended with 0 markers, and the final report
shows no pin over the slew limit.

The first sign-off run of T12 was stopped once two checks had failed. One
was ``ir``:

.. code-block:: text

   fail drop/VDD: 2.076 % (at most 2), 13.1 mV at u_sign_delay.u_sign1.u_macro (297.128, 139.152)

``bump_sources.py`` had anchored the bump grid half a pitch from the die's
origin, which gave T9's 328 um die seven columns but the new 321 um die
six, the last at 275 um, 22 um short of the sign SRAMs. The grid is now
centred on the outline with as many bumps as the 16 um pads fit: 7 x 6
bumps, 69 feed points a rail. The shift-mode script, which reads the same
feed points, then read the top's VDD drop at 0.590% against 0.758%.

The second run, with the pending list below in place, gave SIGNOFF OPEN.
Its ``slack`` check missed hold on one shift-mode path in every corner, as
the first run's had:

.. code-block:: text

   fail hold/shift/SS: -0.005291 ns (at least 0), scan_in[34] to u_partition1/scan_in[0]; 1 of 5175 endpoints miss
   fail hold/shift/TT: -0.008048 ns (at least 0), scan_in[34] to u_partition1/scan_in[0]; 1 of 5175 endpoints miss
   fail hold/shift/FF: -0.015363 ns (at least 0), scan_in[34] to u_partition1/scan_in[0]; 1 of 5175 endpoints miss

It is the path that T9 missed, which T10 and T11 met. After routing on the
new placement it stood under the 8 ps margin at SS, so the SS session listed
it and the ECO padded it once. The second round, at FF, padded nothing: it
times the nets that the ECO has changed on placement estimates, and read
the padded path as met. Timed on the final extraction at FF alone, the flow
reads -15.4 ps, as sign-off does:

.. code-block:: text

   4000.0 4000.0   clock shift_clk2 (rise edge)
    105.9 4105.9   clock network delay (propagated)
     20.6 4126.5 v scan_in[34] (in)
     22.8 4149.3 v hold4616/Y (BUFx2_ASAP7_75t_R)
     11.7 4161.0 v wire609/Y (BUFx6f_ASAP7_75t_L)
     81.8 4242.8 v eco_hold_1_414814/Y (BUFx2_ASAP7_75t_R)
      1.3 4244.1 v u_partition1/scan_in[0] (dematch_partition)
    215.3 4215.3   clock network delay (propagated)
    -16.5 4206.8   clock reconvergence pessimism
     52.7 4259.5   library hold time
    -15.4   slack (VIOLATED)

The path stands in ``signoff/pending``. The fix is to extract the ECO's
result and time it again at each corner before the stage ends, padding
again where needed, which changes the shared ECO stage and so reruns the
partition's. It was not made in this run.

Flat timing, skew and separation of T12 with R7, from the same build:

.. list-table::
   :header-rows: 1

   * - Check, T12 with R7 flat
     - SS
     - FF
   * - Setup WNS, func, capture and bist
     - +41.2 ps
     - +180.6 ps
   * - Hold WNS, every mode
     - +22.0 ps
     - +6.7 ps (inside a partition, into a register file)
   * - Slice skew (limit 100 ps)
     - 69.1 ps
     - 47.3 ps
   * - Partition skew (limit 80 ps)
     - 40.9 ps
     - 25.9 ps
   * - Smallest separation of adjacent groups (limit 1.6 ns)
     - 1,836.9 ps (0-1)
     - 1,897.1 ps (0-1)

Against T9 the slice skew fell from 86.7 to 69.1 ps at SS and from 61.6 to
47.3 ps at FF with the balance on global-route parasitics. The scan shift
simulation, the four-state reset check, the SRAM pin checks, utilization
(54.4% at the partition) and SLVT share (0.03% and 0.04%) and shift-mode IR
(0.59% top, 0.73% over the slice, VDD) pass.

Stage times
-----------

Wall time of each stage from its stamp, or from the end of the stage before
it, to its database (``scripts/stage_times.py``), with ``THREADS=8``. The
final stage writes its database before the GDS and the extraction, so
``views`` also holds those. R7's ECO counts the second attempt only; the
first stopped after about three minutes. The partition's flow ran alone and
the top's beside the partition's sign-off.

.. list-table::
   :header-rows: 1

   * - Stage, minutes at 8 threads
     - R7
     - T12
   * - synthesis
     - 2.0
     - 0.2
   * - floorplan
     - 1.3
     - 1.3
   * - global placement and scan
     - 14.0
     - 7.0
   * - placement
     - 0.8
     - 0.3
   * - clock tree
     - 2.4
     - 2.5
   * - routing
     - 30.0
     - 10.6
   * - ECO
     - 12.6
     - 6.0
   * - final
     - 1.1
     - 0.9
   * - views
     - 2.8
     - 1.4
   * - total
     - 67.1
     - 30.2

The top's synthesis and floorplan ran in T10 and the rest in T12. Each
level's sign-off took 18 to 20 minutes for the partition and 45 minutes for
the top at 5 and 6 threads, beside the other level's flow, most of the top's
in ``drc``.
