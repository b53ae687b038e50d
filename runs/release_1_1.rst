Clean build for release 1.1 (R9, T15)
=====================================

Release 1.0 (R8 and T13) left one electrical miss that sign-off did not
see: slew over 320 ps at partition input pins, because neither the
partitions' views nor the top's constraints carried a slew limit
(``runs/closure_release.rst``, Found after the run). Release 1.1 puts the
limit into the top's constraints and the slew repair into the ECO. A first
clean build with that change (T14) failed sign-off on clock slew at one
leaf of the top's tree. The clock stage now splits such leaves, and a
second clean build (R9 and T15) gave SIGNOFF PASS at both levels. Figures
are sign-off's unless a line names the flow or a project script. Every
timing figure that crosses an SRAM rests on typical-only views and is an
estimate.

Slew limit at the partition pins
--------------------------------

Cause. The partitions' timing views, written by ``flow/abstract.tcl``, carry
no ``max_transition`` on their input pins, OpenSTA applies a library's
default limit only to output pins, and the top's constraints set none. So
neither ``repair_design`` nor sign-off's ``electrical`` check judged the
slew at the 174 input pins of each partition or at the top's ``scan_out``
ports. In T13, 8 partition pins were over the 320 ps limit of the cells
behind them.

Fix (commit 35ba171).

- ``constraints/firn_ddm.common.sdc`` sets ``set_max_transition 320`` on the
  design, the limit of every cell that a partition input drives, so the
  flow's repairs and sign-off's ``electrical`` check see those pins and the
  ports.
- The ECO's slew repair (``flow/eco.tcl``) swaps a buffer weaker than a
  ``BUFx6f`` for a ``BUFx6f``, as before. Any other driver whose net is
  still over the limit gets a ``BUFx4`` halfway between it and its first pin
  over the limit, clamped to the core, which then drives the far pins. On
  these nets the slew comes from the wire, so a stronger driver alone does
  not cure it, and a buffer beside the port only moves the violation to its
  own input (tried on the first trial's database,
  ``runs/closure_release.rst``).

Slew at the partition pins and the ports, before and after. T13's figures
come from a session on T13's routed database with its SPEF at SS, reading the
partitions' views (``runs/closure_release.rst``). T15's come from sign-off's
``electrical`` check, which now applies the limit at every pin of the top,
the partitions' input pins and the ports included.

.. list-table::
   :header-rows: 1

   * - Run
     - Limit at the top
     - Partition input pins over 320 ps
     - Ports over 320 ps
     - Worst pin at SS
     - Sign-off ``electrical``
   * - T13 (release 1.0)
     - none
     - 8 of them, at SS
     - not judged
     - ``u_partition3/cfg_data[13]``, 389.9 ps
     - pass, with no limit to apply at those pins
   * - T15
     - 320 ps
     - 0
     - 0
     - ``scan_out[0]``, 305.2 ps
     - pass, 0 pins over at SS, TT and FF

With the limit, ``repair_design`` in the top's flow reports 356 slew
violations at global placement, 247 at placement, 28 at the clock tree and 20
at routing, and repairs them on placement estimates. What is left on the
routed wires goes to the ECO. In T15 its passes found 10 nets over the limit
on the first extraction, 4 on the second and none on the third:

.. code-block:: text

   ECO: scan_out[31], BUFx4 at (142.7, 77.8) for 1 far pins of BUFx12f_ASAP7_75t_R wire1879
   ECO SS: 4 nets over the slew limit
   ECO: scan_out[2]_chain, BUFx4 at (115.6, 63.8) for 1 far pins of BUFx6f_ASAP7_75t_R scan_out_buffer_2
   ECO: scan_out[1]_chain, BUFx4 at (111.4, 64.5) for 1 far pins of BUFx6f_ASAP7_75t_R scan_out_buffer_1
   ECO: scan_out[9]_chain, BUFx4 at (211.1, 59.6) for 1 far pins of BUFx6f_ASAP7_75t_L scan_out_buffer_9
   ECO: scan_out[25], BUFx4 at (140.0, 76.5) for 1 far pins of BUFx12f_ASAP7_75t_R wire1874
   ECO SS: 0 nets over the slew limit

The first pass also swapped nine ``scan_out`` and ``scan_in`` buffers weaker
than a ``BUFx6f`` for one. The partition has no net over the limit at any
pass, so its ECO did the same as in R8.

Clock slew at one leaf of the top's tree
----------------------------------------

T14, the first clean build at commit 35ba171, gave SIGNOFF PASS for the
partition (R9) and SIGNOFF FAIL for the top on one check:

.. code-block:: text

   FAIL  clocks  slew/func/TT: 68.608 ps (at most 60), blk_data[221]_reg/CLK; 4 of 2197 pins over

The same four pins failed in every mode. Every other check passed, with
+30.5 ps of setup at SS and +8.1 ps of hold at FF.

Cause. The leaf net ``clknet_leaf_208_core_clk`` of the top's ``core_clk``
tree drove 10 sinks from a ``BUFx12f`` at x 126.7 um: six
``u_schedule.entry_q`` flops about 45 um to the west and four ``blk_data``
flops of the dealer about 68 um to the east. The tree's clustering is meant
to keep a leaf within 30 um, but this one spans 120 um, and the slew at its
far end passed 60 ps at TT. The flow has no clock-slew check of its own, so
only sign-off found it.

Fix (commit 14535bf). After the ``test_clk`` split, ``flow/firn_ddm/clock.tcl``
looks at every ``clknet_leaf_*`` net. Where its sinks span more than 60 um
on the wider axis, it cuts the sinks at the largest gap, and the group with
the larger mean distance from the driver gets its own clock buffer at its
centroid. On T14's clock-tree database the rule splits exactly this net.

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf nets split
     - Worst clock-pin slew at TT
     - Pins over 60 ps
     - Sign-off ``clocks``
   * - T14 (commit 35ba171)
     - none
     - 68.6 ps, ``blk_data[221]_reg/CLK``
     - 4 of 2197
     - FAIL
   * - T15 (commit 14535bf)
     - 1, ``clknet_leaf_208_core_clk``
     - 51.3 ps, ``u_test_clocking.u_shift_ring.u_run_sync.meta_q_reg/CLK``
     - 0 of 2197
     - pass

In T15 the clock stage logged ``CTS: 1 leaf nets split``. It was the same
net: the new buffer ``clkspan_13349`` (``BUFx12f``) sits at (195.4, 129.1) um
and drives the four ``blk_data`` flops on ``clknet_span_13348``. The top's
skew figure from sign-off moved from 51.6 ps in T14 to 62.0 ps in T15, within
its limit.

The runs
--------

R9 and T15 are one ``make -j2 signoff`` from an empty build folder in a
fresh clone of commit 14535bf, started at 22:46 and ended at 00:52 with both
levels signed off and every own check passed. Nothing was resumed. An earlier
start of the same build, after T14, was cut off by a stop of the machine,
and its build folder was lost, so this run began from nothing.

.. code-block:: text

   SIGNOFF PASS dematch_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS firn_ddm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Sign-off
     - Setup SS
     - Hold FF
     - Overflow
     - DRC
     - Cells
     - Die
   * - R9, 14535bf
     - SIGNOFF PASS, 27 checks
     - +130.2 ps
     - +8.1 ps
     - 0
     - 0
     - 54,407
     - 146.232 x 114.480 um, 16,741 um2, 54.4%
   * - T14, 35ba171
     - SIGNOFF FAIL on ``clocks``
     - +30.5 ps
     - +8.1 ps
     - 0
     - 0
     - 12,956
     - 320.976 x 278.100 um, 89,263 um2
   * - T15, 14535bf
     - SIGNOFF PASS, 28 checks
     - +30.9 ps
     - +8.1 ps
     - 0
     - 0
     - 12,951
     - 320.976 x 278.100 um, 89,263 um2

R9 is R8 again: the partition's inputs differ from R8's only in the ECO
script, whose new slew repair finds nothing to do in the partition, and every
figure that sign-off records for the partition in ``runs/signoff.csv`` is
unchanged. Its ECO padded 28 endpoints in the first pass and one in the
second, and the third found nothing. T14 was built at commit 35ba171 in an
earlier session and is described above. Its databases are gone.

T15's global routing had no overflow (9.9% of the capacity in use) and
detailed routing ended with no marker. The ECO passes, timed on extraction:

.. list-table::
   :header-rows: 1

   * - Pass, input
     - Hold SS
     - Hold TT
     - Hold FF
     - Slew nets at SS
     - Repaired
   * - 1, ``5_route``
     - -65.6 ps
     - -55.6 ps
     - -51.2 ps
     - 10
     - 7 pads, 9 driver swaps, 1 ``BUFx4``
   * - 2, ``5_eco_p1``
     - -13.0 ps
     - -16.5 ps
     - -22.7 ps
     - 4
     - 3 pads, 4 ``BUFx4``
   * - 3, ``5_eco_p2``
     - +11.5 ps
     - +16.5 ps
     - +8.1 ps
     - 0
     - nothing

Sign-off read +11.8, +16.5 and +8.1 ps of hold. Margins by corner, from
sign-off (``scripts/margins.py``):

.. list-table::
   :header-rows: 1

   * - Level, check
     - SS
     - TT
     - FF
   * - R9 setup
     - +130.2 ps
     - +225.3 ps
     - +264.1 ps
   * - R9 hold
     - +28.7 ps
     - +15.2 ps
     - +8.1 ps
   * - T15 setup
     - +30.9 ps
     - +125.2 ps
     - +174.3 ps
   * - T15 hold
     - +11.8 ps
     - +16.5 ps
     - +8.1 ps

T15's worst setup path is ``in_label[0]`` to ``label[0]_reg``, as in T13, but
with +30.9 ps against T13's +49.7 ps. It runs through six ``BUFx2`` hold pads
(``hold4870`` to ``hold4436``, 198 ps in all) that the flow's hold repair put
on the port's input for its minimum budget, and at FF the same path has
+41.4 ps of hold, 33 ps more than the ECO's 8 ps margin. T13's database is
gone, so the number of pads there was not compared. The flat timing check
reads +15.2 ps on the same path, because it resolves the port budget's
reference to the mean ``clk`` arrival of the whole flat slice, partitions
included, which lies 15.7 ps later than the top's own mean that sign-off
uses (``u_partition2/g_engine[2].u_engine.s2_partial[44]_reg/CLK`` against
``u_merge.res_data_q[152]_reg/CLK``).

Stage times
-----------

Wall time of each stage (``scripts/stage_times.py``) with ``THREADS=8``.
The top's flow ran beside the partition's sign-off (6 threads). This host
ran each stage faster than the one of release 1.0, with the same thread
counts.

.. list-table::
   :header-rows: 1

   * - Stage, minutes at 8 threads
     - R9
     - T15
   * - synthesis
     - 0.8
     - 0.1
   * - floorplan
     - 0.6
     - 0.9
   * - global placement and scan
     - 6.2
     - 2.6
   * - placement
     - 0.5
     - 0.2
   * - clock tree
     - 1.4
     - 1.4
   * - routing
     - 18.5
     - 6.4
   * - ECO
     - 17.5 (three passes)
     - 8.7 (three passes)
   * - final
     - 0.6
     - 0.6
   * - views
     - 1.7
     - 0.9
   * - total
     - 47.6
     - 21.7

The partition's sign-off took 13 minutes (23:35 to 23:48) and the top's 29
(23:57 to 00:26). The own checks took 26 minutes, and the whole
``make -j2 signoff`` 2 hours 6 minutes. ``make handoff`` (``THREADS=4``) ran
beside the top's sign-off from 00:20 to 00:32 and passed, and
``make handoff-demo`` failed its two spoiled views as it must. Release 1.1
took two clean builds in all: T14's at commit 35ba171, about three hours in
an earlier session, and this one.

Own checks
----------

Every project check passed on R9 and T15 in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation
     - pass, 106 chains and 37,998 flops at the top, 24 chains and 8,953
       flops in the partition
   * - Four-state reset check
     - pass at both levels (1,266 edges at the top, 1,313 in the partition)
   * - SRAM pin checks
     - pass (March C- order at all 14 SRAMs, table contents)
   * - Flat timing, every mode (T15 with R9 flat)
     - worst setup +15.2 ps at SS, worst hold +8.1 ps at FF
   * - Slice skew (limit 100 ps)
     - 77.1 ps at SS, 53.3 ps at FF
   * - Partition skew (limit 80 ps)
     - 41.0 ps at SS, 25.9 ps at FF
   * - Smallest separation of adjacent groups (limit 1.6 ns)
     - 1,833.9 ps at SS, 1,898.8 ps at FF, groups 0-1
   * - Utilization and SLVT share
     - partition 54.4% (target 54 +/- 1), SLVT 0.03% and 0.04%
   * - Shift-mode IR at 1.25 times the shift power
     - top 0.590% (VDD) and 0.594% (VSS), slice 0.730% and 0.735%

Against T13 the slice skew at SS rose from 70.2 to 77.1 ps and fell at FF
from 59.5 to 53.3 ps. At SS the earliest pin lies in ``u_partition0`` and the
latest is the block queue SRAM of ``u_partition3``, whose insertion starts
36.2 ps later than ``u_partition0``'s. The spread of the partitions'
insertion delays comes from the top's tree, and was not reduced.

At the release commit
---------------------

The commits after 14535bf change documents and records only. ``make -j2
signoff`` at commit 1367b09, in the same clone and build folder, reran no
flow stage and neither sign-off, because no stamp's inputs had changed:

.. code-block:: text

   sign-off dematch_partition: exit 0
   sign-off firn_ddm: exit 0
   scan shift: model is up to date

It ran the own checks again in 5 minutes (01:05 to 01:10), and each passed
with the same figures. ``signoff lock`` from the working folder passed
(``0 of 2 locked files are missing or changed``).

Trials after the release run
----------------------------

Two trials of the top were built after the release run, each from a copy of
its build folder at the clock stage, with the partition's R9 views. They are
not release runs.

T16 left out the clock stage's rule that strengthens the drivers of nets
into two or more partitions (121 drivers in T15), at 4 threads, to see
whether the 320 ps limit makes the rule unneeded. Sign-off's ``slack`` and
``electrical`` checks passed, with +33.5 ps of setup at SS, +8.2 ps of hold
at FF and the worst slew 317.4 ps at ``bist_fail`` (SS), but ``clocks``
failed on one pin:

.. code-block:: text

   fail slew/func/TT: 60.025 ps (at most 60), u_test_clocking.u_shift_ring.u_run_sync.meta_q_reg/CLK; 1 of 2197 pins over

That pin is the worst clock pin of T15 too, at 51.3 ps. The clock stage's
``test_clk`` split gives the far sinks of a ``test_clk`` leaf one buffer at
their centroid, and in both builds the far sinks were the run synchronizer
at y 2.7 um, by the test pins, and two ring flops at y 109 um, so the
buffer at y 74 um drove a net 107 um long. The leaf split of commit 14535bf
looks only at ``clknet_leaf_*`` nets and did not see it.

T17 applies the leaf split to the ``test_clk`` split's nets as well
(``flow/firn_ddm/clock.tcl``), with the broadcast rule kept, at 8 threads.
The clock stage logged:

.. code-block:: text

   CTS: 1 of 3 sinks of clknet_split_13347, 105.84 um from the rest, get their own buffer at 159.721 2.835
   CTS: 4 of 10 sinks of clknet_leaf_208_core_clk, 109.188 um from the rest, get their own buffer at 195.352 128.859
   CTS: 2 leaf nets split

and sign-off passed (``SIGNOFF PASS firn_ddm: 28 passed``):

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off
     - Setup SS
     - Hold FF
     - Clock-pin slew at TT
     - Worst slew, limit 320 ps
     - Top skew (sign-off)
   * - T15
     - PASS
     - +30.9 ps
     - +8.1 ps
     - 51.3 ps, ``u_run_sync.meta_q_reg``
     - 305.2 ps, ``scan_out[0]``
     - 62.0 ps
   * - T16, no broadcast rule
     - FAIL on ``clocks``
     - +33.5 ps
     - +8.2 ps
     - 60.0 ps, ``u_run_sync.meta_q_reg``
     - 317.4 ps, ``bist_fail``
     - 61.9 ps
   * - T17, split nets of ``test_clk`` too
     - PASS
     - +32.0 ps
     - +8.1 ps
     - 45.6 ps, ``u_schedule.entry_q[28][1]_reg``
     - 319.7 ps, ``scan_out[25]``
     - 75.1 ps

T17's worst port slew is 0.3 ps inside the limit. The ECO repairs slew up to
the limit and keeps no margin, so the ports' slew can land anywhere below
320 ps from one build to the next. T16 suggests that the broadcast rule is
no longer needed, but its only failure hides whether a build without the
rule would pass in full, and no such build with the T17 change was made.
The change of T17 is committed after release 1.1 and has not been built in a
clean ``make signoff``.

What was not run
----------------

The sign-off's ``lock`` comparison is N/A in a clone outside the working
folder. ``signoff lock`` from the working folder passes on the same files.
``make mutant-proofs`` is not part of ``make signoff``, and passed in the same
clone after the run (17 of 17 tasks in 40 s). ``make outq-margin`` runs in CI
(``make ci``), not in ``make signoff``. T14's figures other than its verdict
line, setup, hold and cell count were not kept, and no build of the top
without the clock stage's rule for broadcast drivers was run.
