Firn-DDM power and IR drop
==========================

The slice takes VDD and VSS from bumps on a 50 um grid over its whole
outline. Each bump feeds the M9 straps of its net under its pad, and the M8
and M9 mesh carries the current to the spine's M5 straps, to the sign SRAMs
and, through M7 straps, to the M6 supply pins of the four partitions. A
partition spreads it over its own M5 and M6 straps and its M1 and M2 rails.
The drop inside a partition adds to the drop of the top at the partition's
pins, so the limit is shared between the levels.

The requirement allows a static drop of 3% of the 0.63 V supply per rail at
1.25 times the larger of full-load functional power and shift power. Sign-off
measures the drop at the full-load power, where the limit is 2.4%,
shared as 0.4% inside a partition and 2.0% in the top (``plan.rst``, "Power
and IR drop"). The project's shift-mode script scales the power by 1.25 and
holds each level to the same share. Static drop is linear in the currents,
so a sign-off figure times 1.25 is the drop at 1.25 times the power.

Every figure below stands in the table at the end, with the run that
measured it and whether it is sign-off's or the project script's. Every SRAM
has only a typical view, so every power and drop figure that includes SRAM
power is an estimate. That is every figure in this document.

Functional mode
---------------

Sign-off's power check simulates the final netlist on the testbench's
sustained workload (``test=workload``, 16 amplitudes per cycle), at the slow
corner with extracted parasitics, and counts each SRAM at
the power of its typical Liberty view plus the locked estimate of 2 mW. Each
partition counts at the top with the power of its own sign-off run. The
simulation has no delays, so glitch power is left out.

The power is taken over the testbench's full-rate window only, from its
figure ``busy_from_ns`` to ``busy_to_ns`` (701.5 to 2,063.5 ns of the
2,694 ns run), so the ramp-up and the drain of the pipeline are left out and
the figure is the full-load power that the requirement names.

The IR check then solves each rail with every instance at that power, from
the partition's M6 pins or from the top's bump feed points.

Shift mode
----------

``scripts/checks/shift_ir.py`` (``make checks-ir``, results in
``build/checks/ir/LEVEL``) takes the activity of
every net from 200 ns of the scan shift simulation's dump, 20 pulses of every
group, and computes the power at SS with the extracted parasitics. A load
clocks the SRAMs with arbitrary enables, so each SRAM counts at the locked
2 mW of an SRAM accessed in every cycle, not at the 0.3 mW idle estimate.
At the top, each partition counts with the partition's own shift power. The
script then solves each rail at 1.25 times that power, with the sign-off
check's sheet and via resistances and the same sources.

Static drop
-----------

The functional drop of the partition is more than twice its shift drop,
because the functional power is about four times the shift power. The
slice's total at 1.25 times the functional power, the partition's drop plus
the top's, is the figure that the 3% applies to, and it meets it in both
rails and in both modes.

In both modes both rails of the top are worst at ``u_sign_delay.u_sign0``,
the western of the two sign SRAMs at the east end of the spine. The solver
draws each SRAM's power at one point of its pins, which the M8 mesh reaches
only through the seven pairs of M5 straps over the SRAM, because the spine's
own straps stop 2 um short of every macro. Inside the partition the worst
drop lies at the composition table (``u_table``) on the west edge, in both
modes.

Drop maps
---------

``scripts/drop_map.py`` draws each rail of one IR run as a map, north up,
with the worst drop of each pixel, macros and partitions grey and the worst
node crossed. Sign-off's ir check writes the node voltages to
``build/signoff/LEVEL/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``, and the
shift script writes the same files to ``build/checks/ir/LEVEL/``. Each map
has its own scale. At the top the partitions' inside is not solved, so their
drop is in the partition's maps.

.. image:: drop_firn_ddm_func.png
   :alt: Functional static drop of the top, run T23

.. image:: drop_firn_ddm_shift.png
   :alt: Shift-mode static drop of the top, run T23

.. image:: drop_dematch_partition_func.png
   :alt: Functional static drop of the partition, run R14

.. image:: drop_dematch_partition_shift.png
   :alt: Shift-mode static drop of the partition, run R14

Figures
-------

Sign-off's figures come from ``build/signoff/LEVEL/report.json`` and the
logs beside it (``power/``, ``ir/``). The script's come from
``build/checks/ir/LEVEL`` and its log. Drops are in % of 0.63 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
     - Made by
   * - Partition power, functional
     - 51.12 mW: 28.57 mW in cells, 22.54 mW in the three register files
       (16.54 mW from their view and 3 x 2 mW), estimate
     - R14
     - sign-off power
   * - Top power, functional
     - 220.65 mW: 204.47 mW in the four partitions, 6.49 mW in the top's
       cells, 9.69 mW in the two sign SRAMs (5.69 mW from their view and
       2 x 2 mW), estimate
     - T23 with R14
     - sign-off power
   * - Partition power, shift
     - 11.47 mW: 5.47 mW in cells, 6.00 mW in SRAMs, estimate
     - R14
     - ``shift_ir.py``
   * - Top power, shift
     - 51.20 mW: 45.90 mW in the partitions, 1.31 mW in the top's cells,
       4.00 mW in SRAMs, estimate
     - T23 with R14
     - ``shift_ir.py``
   * - Power for the limit, 1.25 x the larger (functional)
     - 275.81 mW for the slice, estimate
     - T23 with R14
     - from sign-off power
   * - Partition drop, functional, at full-load power (VDD / VSS)
     - 0.333 / 0.336% (2.10 / 2.12 mV) at ``u_table.u_macro``, limit 0.4%,
       estimate
     - R14
     - sign-off ir
   * - Top drop, functional, at full-load power (VDD / VSS)
     - 1.540 / 1.591% (9.70 / 10.02 mV) at ``u_sign_delay.u_sign0.u_macro``
       (277.4, 139.2 um), limit 2.0%, estimate
     - T23
     - sign-off ir
   * - Slice drop, functional, at 1.25 x full-load power (VDD / VSS)
     - 2.34 / 2.41%, limit 3%, estimate
     - T23 with R14
     - from sign-off ir, (partition + top) x 1.25
   * - Partition drop, shift, at 1.25 x shift power (VDD / VSS)
     - 0.140 / 0.142% (0.88 / 0.89 mV) at ``u_table.u_macro``, limit 0.4%,
       estimate
     - R14
     - ``shift_ir.py``
   * - Top drop, shift, at 1.25 x shift power (VDD / VSS)
     - 0.591 / 0.595% (3.72 / 3.75 mV) at ``u_sign_delay.u_sign0.u_macro``
       (277.4, 139.2 um), limit 2.0%, estimate
     - T23
     - ``shift_ir.py``
   * - Slice drop, shift, at 1.25 x shift power (VDD / VSS)
     - 0.732 / 0.737%, limit 3%, estimate
     - T23 with R14
     - ``shift_ir.py``
   * - Drop maps, functional
     - ``drop_firn_ddm_func.png``, ``drop_dematch_partition_func.png``
     - T23, R14
     - ``drop_map.py`` on sign-off's node voltages
   * - Drop maps, shift
     - ``drop_firn_ddm_shift.png``, ``drop_dematch_partition_shift.png``
     - T23, R14
     - ``drop_map.py`` on the script's node voltages

The feed points are those of a 50 um bump grid centred on the top's outline,
7 x 6 bumps (``integration.rst``). With the grid anchored half a pitch from
the origin, the top had no bump column within 22 um of the sign SRAMs, and
its functional VDD drop read 2.08%.

To refresh the figures, run sign-off on both levels, then ``make checks-ir``,
and draw the maps again from the repository root::

   python3 scripts/drop_map.py build/signoff/firn_ddm/ir build/firn_ddm/6_final.def doc/drop_firn_ddm_func.png
   python3 scripts/drop_map.py build/checks/ir/firn_ddm build/firn_ddm/6_final.def doc/drop_firn_ddm_shift.png
   python3 scripts/drop_map.py build/signoff/dematch_partition/ir build/dematch_partition/6_final.def doc/drop_dematch_partition_func.png
   python3 scripts/drop_map.py build/checks/ir/dematch_partition build/dematch_partition/6_final.def doc/drop_dematch_partition_shift.png
