Clean build for release (R8, T13)
=================================

R8 and T13 are one ``make -j2 signoff`` from an empty build folder in a
fresh clone of commit 7172c7a, started at 15:21 and ended with both levels
signed off. Nothing was resumed. The only change from R7 and T12 is the ECO
stage, which now runs in passes on its own extraction. Figures are
sign-off's unless a line names the flow or a project script. Every timing
figure that crosses an SRAM rests on typical-only views and is an estimate.

ECO passes on extraction
------------------------

T12 missed hold on one shift-mode path, ``scan_in[34]`` to
``u_partition1/scan_in[0]``, by 15.4 ps at FF. The ECO had padded it once
and then read it as met on placement estimates for the pad's new wires (see
the closure record of R7 and T12). The stage now repeats its work: each
pass extracts the result of the last pass, times SS and TT in sessions of
their own, pads and resizes at FF, and writes a new database only if it
changed something. The stage ends at the first pass that finds nothing, or
after three repairing passes and one that only counts.

On a copy of T12's routed database, with T12's flow otherwise unchanged,
the passes gave:

.. list-table::
   :header-rows: 1

   * - Pass, input
     - Hold SS
     - Hold TT
     - Hold FF
     - Repaired
   * - 1, ``5_route``
     - -63.4 ps
     - -47.1 ps
     - -40.0 ps
     - 41 pads, 3 drivers
   * - 2, ``5_eco_p1``
     - -5.3 ps
     - -8.0 ps
     - -15.4 ps
     - 2 pads
   * - 3, ``5_eco_p2``
     - +22.0 ps
     - +13.0 ps
     - +7.3 ps
     - 1 pad
   * - 4, ``5_eco_p3``
     - +22.0 ps
     - +13.0 ps
     - +8.1 ps
     - nothing (count only)

Pass 2's extraction of pass 1's result reads exactly sign-off's figures for
T12 (-5.3, -8.0 and -15.4 ps). Each pass that repairs costs about three
minutes at the top, and the last pass, which only times, about one.

The run
-------

.. list-table::
   :header-rows: 1

   * - Level, run
     - Sign-off
     - Setup SS
     - Hold FF
     - Cells
     - Die
   * - Partition, R8
     - SIGNOFF PASS, 27 checks
     - +130.2 ps
     - +8.1 ps
     - 54,407
     - 146.232 x 114.480 um, 16,741 um2, 54.4%
   * - Top, T13
     - SIGNOFF PASS, 28 checks
     - +49.7 ps
     - +8.2 ps
     - 13,071
     - 320.976 x 278.100 um, 89,263 um2

The lines of the verdicts:

.. code-block:: text

   SIGNOFF PASS dematch_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS firn_ddm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is N/A because the clone lies outside the project's working folder,
and ``record`` because the run only writes its figures to
``runs/signoff.csv``. ``signoff lock`` from the working folder passes.

R8 routed with no global-route overflow (27.3% of the
capacity in use) and no marker after detailed routing. Its ECO padded 28
endpoints in the first pass and one more in the second, where extraction
read +6.7 ps at FF, which is R7's sign-off figure. The third pass found
nothing. T13's placement differs from T12's, because R8's views differ by
that one pad. Global routing had no overflow (9.9% in use), and the ECO
padded 97 endpoints in its first pass, from -76.7 ps at SS and -49.7 ps at
FF. The second pass timed +18.8 ps at SS, +16.8 ps at TT and +8.0 ps at FF on
extraction and found nothing to repair. Sign-off read +18.8, +16.8 and
+8.2 ps. Detailed routing of the changes ended with no marker at either
level.

Margins by corner, from sign-off (``scripts/margins.py``):

.. list-table::
   :header-rows: 1

   * - Level, check
     - SS
     - TT
     - FF
   * - R8 setup
     - +130.2 ps
     - +225.3 ps
     - +264.1 ps
   * - R8 hold
     - +28.7 ps
     - +15.2 ps
     - +8.1 ps
   * - T13 setup
     - +49.7 ps
     - +141.1 ps
     - +187.3 ps
   * - T13 hold
     - +18.8 ps
     - +16.8 ps
     - +8.2 ps

The worst setup path of T13 is ``in_label[0]`` to ``label[0]_reg`` (port
budget), and its worst hold path lies inside ``u_merge``. The shift-mode
path that T12 missed, ``scan_in[34]`` to ``u_partition1/scan_in[0]``, is not
among the worst paths that sign-off lists for its mode, whose worst hold is
+18.8 ps at SS and +8.2 ps at FF.

Stage times
-----------

Wall time of each stage (``scripts/stage_times.py``) with ``THREADS=8``.
The top's flow ran beside the partition's sign-off (6 threads).

.. list-table::
   :header-rows: 1

   * - Stage, minutes at 8 threads
     - R8
     - T13
   * - synthesis
     - 1.0
     - 0.1
   * - floorplan
     - 0.7
     - 1.2
   * - global placement and scan
     - 7.8
     - 7.6
   * - placement
     - 0.6
     - 0.3
   * - clock tree
     - 1.6
     - 1.9
   * - routing
     - 23.7
     - 10.3
   * - ECO
     - 21.3 (three passes)
     - 7.3 (two passes)
   * - final
     - 0.8
     - 0.8
   * - views
     - 2.5
     - 1.4
   * - total
     - 60.0
     - 31.0

The partition's sign-off took 19 minutes and the top's 45, most of it in
``mutants`` and ``drc``. The whole ``make -j2 signoff``, own checks
included, took 3 hours 0 minutes, from 15:21 to 18:21. ``make handoff``
(``THREADS=4``) ran beside the own checks and took 20 minutes, and CI
(``.ci/run`` on commit 5665726) ran beside them too.

Own checks
----------

Every project check passed on R8 and T13 in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation
     - pass, 106 chains and 37,998 flops at the top, 24 chains and 8,953
       flops in the partition
   * - Four-state reset check
     - pass at both levels (1,266 edges at the top)
   * - SRAM pin checks
     - pass (March C- order at all 14 SRAMs, table contents)
   * - Flat timing, every mode (T13 with R8 flat)
     - worst setup +49.5 ps at SS, worst hold +8.0 ps at FF
   * - Slice skew (limit 100 ps)
     - 70.2 ps at SS, 59.5 ps at FF
   * - Partition skew (limit 80 ps)
     - 41.0 ps at SS, 25.9 ps at FF
   * - Smallest separation of adjacent groups (limit 1.6 ns)
     - 1,829.8 ps at SS, 1,885.2 ps at FF, groups 0-1
   * - Utilization and SLVT share
     - partition 54.4% (target 54 +/- 1), SLVT 0.03% and 0.05%
   * - Shift-mode IR at 1.25 times the shift power
     - top 0.590% (VDD) and 0.594% (VSS), slice 0.730% and 0.736%

Against T12 the slice skew at FF rose from 47.3 to 59.5 ps. At FF both the
earliest and the latest clock pin of the slice lie at the top
(``u_merge.signs_q[65]_reg`` and the sign SRAM ``u_sign_delay.u_sign1``), so
the figure is the top's own skew. Why it rose with T13's new placement was
not looked into. It stays 40 ps inside the limit.

At the release commit
---------------------

The commits after 7172c7a change documents, records, ``formal/mutants`` and
a Makefile target that ``make signoff`` does not call. ``make -j2 signoff``
at commit 87046a7, in the same clone and build folder, reran no flow stage
and neither sign-off, because no stamp's inputs had changed:

.. code-block:: text

   sign-off dematch_partition: exit 0
   sign-off firn_ddm: exit 0
   scan shift: model is up to date

It ran the own checks again, and each passed, with the same figures.

Found after the run
-------------------

Slew at the partitions' input pins is not checked anywhere. A session on
T13's routed database with its SPEF at SS, reading the partitions' views,
lists 114 nets from the top into two or more partitions, and 8 of their
partition pins over 320 ps:

.. code-block:: text

   ROUTED: 114 nets, driver over 320 ps: 0, a load over 320 ps: 8
   max_slew_violation_count: 0

The worst is ``u_partition3/cfg_data[13]`` at 389.9 ps, which inside the
partition drives the A pin of a ``BUFx2`` with a 320 ps limit. The views
that ``flow/abstract.tcl`` writes carry no ``max_transition`` on any of
their 174 input pins, OpenSTA applies a library's default limit to output
pins only, and the top's constraints set none, so STA counts no violation.
``repair_design`` splits a net only for a load over its limit, so on these
nets it can only resize the driver, which is why the clock stage's rule
(``BUFx6f`` drivers) was needed. With ``set_max_transition 320`` on the
design, the same repair on T13's clock-tree database with global-route
parasitics buffered 77 nets and
left two ``bist_addr[6]`` pins over the limit (431 and 447 ps). The fix was
not built into this release.

A trial build of the top, not committed, added only
``set_max_transition 320 [current_design]`` to ``firn_ddm.common.sdc`` and
rebuilt the top from synthesis on R8's views. Its ECO fixed every partition
input pin, but four ``scan_out`` ports stayed over the limit through all
three passes, and the fourth pass counted them as left:

.. code-block:: text

   scan_out[2]                           320.00  410.25  -90.25 (VIOLATED)
   scan_out[1]                           320.00  399.68  -79.68 (VIOLATED)
   scan_out[31]                          320.00  371.50  -51.50 (VIOLATED)
   scan_out[9]                           320.00  325.57   -5.57 (VIOLATED)
   ECO pass 4: unconverged 5_eco_p3 4

Sign-off's ``electrical`` check, which now had a limit to apply, failed on
the same ports (``slew/func/SS: 4 pins over; worst scan_out[2] 0.4103 ns``),
while ``slack`` passed with +30.6 ps of setup and +8.1 ps of hold. The ECO
can only swap a driver for a ``BUFx6f``, and these nets' slew comes from the
wire to the port, so each pass swapped the same ``BUFx6f`` drivers again. It
also swapped one ``BUFx12f`` down to a ``BUFx6f``. A second trial kept the limit and changed the ECO's slew repair, also not
committed: a buffer weaker than a ``BUFx6f`` is still swapped for one, and
any other driver gets a ``BUFx4`` halfway between it and its first pin over
the limit, which now serves the pins over it. The eco stage of the first
trial's routed top was run again by hand with that script. A ``BUFx4``
beside the port, tried first, only moved the violation to its own input.

.. code-block:: text

   ECO: scan_out[2]_chain, BUFx4 halfway to 1 far pins of BUFx6f_ASAP7_75t_R scan_out_buffer_2
   ECO SS: 0 nets over the slew limit
   ECO pass 3: converged 5_eco_p2
   PASS  electrical   25 of 25 items passed, 74 s
   PASS  slack        72 of 72 items passed, 74 s
   figures: period_ns=1 setup_slack_ns=0.030542 hold_slack_ns=0.008067

Only ``slack`` and ``electrical`` were run on it. The change to the shared
ECO script reruns the partition's ECO too, and was not tried there.

What was not run
----------------

The sign-off's ``lock`` comparison is N/A in a clone outside the working
folder. ``make mutant-proofs`` is not part of ``make signoff``, and passed
on its own at commit 5665726 (17 of 17 tasks in 1 minute).
