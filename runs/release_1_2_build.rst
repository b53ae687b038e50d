Clean build at full-load power (R10, T18)
=========================================

The locked limits now take each level's power over the bench's full-rate
window, from its figure ``busy_from_ns`` to ``busy_to_ns``, in place of the
whole workload run. R10 and T18 are one ``make -j2 signoff`` from an empty
build folder in a fresh clone of commit e586214, placed beside the working
folder so that sign-off compares the lock. No flow input differs from
commit b90128b, so this is also the first clean build of the ``test_clk``
leaf split. It started at 12:44 and ended at about 16:00, with
``THREADS=8`` for the flow and 6 threads for each sign-off. Figures are
sign-off's unless a line names a project script. Timing through an SRAM and
every power and IR figure rest on typical-only SRAM views and are estimates.

.. code-block:: text

   SIGNOFF PASS dematch_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS firn_ddm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   activity is counted from 701.5 to 2063.5 ns of the run's 2694
   each dematch_partition counts with the 51.1 mW of its own run

The ``lock`` check now runs and passes at both levels, which is why each
level has one check more than in release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 and T15 (release 1.1, whole run)
     - R10 and T18 (full-rate window)
   * - Partition power, IR drop (limit 0.4%)
     - 49.66 mW, 0.336%
     - 51.10 mW, 0.336%
   * - Top power, IR drop (limit 2.0%)
     - 214.46 mW, 1.567%
     - 220.56 mW, 1.587% (VSS; VDD 1.535%)
   * - Slice drop at full load, and at 1.25 times it (limit 3%)
     - not measured at full load
     - 1.92%, 2.40%
   * - Setup SS, partition and top
     - +130.3 ps, +30.9 ps
     - +130.3 ps, +32.0 ps
   * - Hold FF, partition and top
     - +8.1 ps, +8.1 ps
     - +8.1 ps, +8.1 ps
   * - Clock-pin slew at TT, top (limit 60 ps)
     - 51.3 ps
     - 45.6 ps, ``u_schedule.entry_q[28][1]_reg/CLK``
   * - Worst pin slew at SS, top (limit 320 ps)
     - 305.2 ps, ``scan_out[0]``
     - 319.7 ps, ``scan_out[25]``
   * - Slice skew SS, FF (own script, limit 100 ps)
     - 77.1 ps, 53.3 ps
     - 69.8 ps, 50.3 ps
   * - Partition ``clk`` tree start, earliest to latest copy, SS
     - 36.2 ps
     - 27.7 ps (``u_partition0`` 389.7 ps, ``u_partition3`` 417.4 ps)
   * - Group separation SS, FF (own script, limit 1.6 ns)
     - 1,833.9 ps, 1,898.8 ps
     - 1,838.0 ps, 1,901.4 ps (groups 0-1)
   * - Flat timing, worst setup SS and hold FF (own script)
     - +15.2 ps, +8.1 ps
     - +18.2 ps, +8.1 ps

Every own check passed: the scan shift simulation on 24 and 106 chains,
the four-state reset check at both levels, the SRAM pin checks,
utilization and SLVT, the shift-mode IR runs, skew, group separation and
flat timing.

Still open from this build
--------------------------

The worst pin slew is 319.7 ps at ``scan_out[25]``, inside the 320 ps limit
but not inside the 288 ps that a 10% margin needs, because the ECO repairs
only to the limit.

The label inputs still carry the flow's hold padding. In a session on T18's
routed database with its SPEF at FF, ``in_label[0]`` to ``label[0]_reg``
passes six ``BUFx2`` pads (``hold3699``, ``hold4436``, ``hold4437`` and
``hold4871`` to ``hold4873``, 79.8 ps at FF, 198 ps at SS) and has +40.4 ps
of hold against the 8 ps margin. The reference register of the port budget
at FF is ``bist_active_reg`` (clock at 228.9 ps), and ``label[0]_reg`` is
clocked at 258.1 ps, so about three pads would meet the margin. All six were
placed by ``repair_timing -hold`` in the flow's clock tree and routing
stages (1,543 and 136 hold buffers in all), which time every corner in one
session, and none by the ECO. Which of the multi-corner session's reference
register, its placement parasitics or its 10 ps margin gives the excess was
not established in this session. The other ``in_*`` ports read +27.1 to
+27.5 ps at FF.

The partitions' ``clk`` trees start up to 27.7 ps apart at SS. On T18's
final database the four group multiplexers sit about 23 um south of the
middle of the four ``clk`` pins (x 160.5 um), and every branch starts at a
buffer placed at the top's own multiplexer, 27 um west of them, so the east
branches run about 55 um longer than the west ones. A change to the clock
stage that gathers the four multiplexers and their first buffers at the
middle of the pins was written but not built, and has not landed.
