Release build of 1.3 (R13 and T22, then R14 and T23)
====================================================

Release 1.3 carries the RTL change of commit ab8d190, which holds every
assertion from the first edge in test mode until its unit's next reset in
func mode, and the feed point script's and the settling check's changes.
Both levels were built again from an empty build folder in a fresh clone
beside the working folder, with ``make -j2 signoff``, ``THREADS=8`` for the
flow and 6 threads for each sign-off. Timing through an SRAM and every power
and IR figure rest on typical-only SRAM views and are estimates.

First build, R13 and T22 (commit 4bb5270)
-----------------------------------------

The partition (R13) passed sign-off. The top (T22) failed one check:

.. code-block:: text

   FAIL  electrical   17 of 25 items passed, 255 s
           fail slew/func/SS: 1 pins over; worst scan_out[0] 0.3173 ns (at most 0.288)
   ECO: scan_out[0]_chain, BUFx3_ASAP7_75t_R scan_out_buffer_0 swapped for BUFx6f
   ECO: scan_out[0]_chain, BUFx4 at (101.1, 62.6) for 1 far pins of BUFx6f_ASAP7_75t_R scan_out_buffer_0
   unconverged 5_eco_p3 1

The chain's end buffer stands in the spine at x = 42 um and ``scan_out[0]``
on the south edge at x = 160 um. The first ECO pass swapped the end buffer
for a BUFx6f, the second pass's reroute put the net back over the limit
(301 ps), and the third pass put a BUFx4 at the straight midpoint of the
driver and the port, over ``u_partition2``. Legalization moved it 57 um into
the spine, where it drove 178 um of wire down the channel at 317 ps, and no
pass was left to check it. Every project check of T22 passed.

Commit 873056a places the ECO's slew buffer halfway along an L-shaped route
that crosses no macro or partition, and gives the top a fourth pass. On
T22's routed database at 6 threads the ECO then converged in two passes with
no net over the limit.

Release build, R14 and T23 (commit 873056a)
-------------------------------------------

The clone started at 08:33 and ``make -j2 signoff`` ended at 10:27 with no
change to the checkout. The partition's final DEF, netlist, views and chains
are identical to R13's, since its ECO made no slew repair. The top's ECO put
its three chain buffers in the channel, at (160.3, 108.6), (160.0, 113.5)
and (159.8, 77.7) um, and converged after two passes.

.. code-block:: text

   SIGNOFF PASS dematch_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS firn_ddm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals bench_latency_cycles/min | 550 (at least 550)
   goals bench_latency_cycles/max | 550 (at most 550)
   static_settle: PASS, latest 1429.8 ps at u_partition2/g_engine[0].u_engine.s1_partial[27]_reg/SE

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 and T21 (release 1.2)
     - R14 and T23 (release 1.3)
   * - Partition power, IR drop VDD / VSS (limit 0.4%)
     - 51.03 mW, 0.333 / 0.336%
     - 51.12 mW, 0.333 / 0.336%
   * - Top power, IR drop VDD / VSS (limit 2.0%)
     - 220.33 mW, 1.539 / 1.590%
     - 220.65 mW, 1.540 / 1.591%
   * - Slice drop at 1.25 times full load (limit 3%)
     - 2.41% (VSS)
     - 2.41% (VSS)
   * - Setup SS, partition and top
     - +113.8 ps, +60.4 ps
     - +147.0 ps, +83.6 ps
   * - Hold FF, partition and top
     - +8.0 ps, +8.1 ps
     - +7.8 ps, +8.1 ps
   * - Clock-pin slew at TT, top (limit 60 ps)
     - 27.3 ps
     - 43.0 ps
   * - Worst pin slew at SS, top (limit 288 ps)
     - 282.5 ps, ``u_partition3/scan_in[22]``
     - 286.5 ps, ``scan_out[50]``
   * - ``clk`` at the four partitions' pins, SS, early arrival
     - spread 11.6 ps
     - 163.6 to 167.8 ps, spread 4.2 ps
   * - The same at FF
     - spread 9.7 ps
     - 100.9 to 104.7 ps, spread 3.8 ps
   * - Slice skew SS, FF (own script, limit 100 ps)
     - 81.9 ps, 57.9 ps
     - 86.8 ps, 58.5 ps
   * - Group separation SS, FF (own script, limit 1.6 ns)
     - 1,858.2 ps, 1,914.3 ps
     - 1,840.9 ps (4-0), 1,903.9 ps (4-0)
   * - Flat timing, worst setup SS and hold FF (own script)
     - +60.4 ps, +1.3 ps (shift)
     - +83.7 ps, +5.0 ps (shift)
   * - Settling delay of ``test_mode`` and ``scan_en`` at SS (own script)
     - not measured
     - 1,429.8 ps
   * - Placed cells, partition and top
     - 54,537 and 12,652
     - 54,399 and 12,628

The pins' arrivals come from a session of one corner each on T23's final
database and SPEF with the func constraints. The partition's setup rose
from +113.8 ps to +147.0 ps, and its netlist differs from R12's, since the
submodules now carry a ``test_mode`` port, so synthesis and placement took
another course. The cause of the rise was not studied.

Stage times
-----------

From ``scripts/stage_times.py`` at 8 threads: partition 40.3 minutes to the
views (ECO 9.7), top 21.6 (ECO 9.0). The partition's sign-off ran beside the
top's flow, and the whole build took 1 h 54 min.
