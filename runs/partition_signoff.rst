Partition power grid and first whole sign-off (R3)
==================================================

Run R3 rebuilt ``dematch_partition`` from synthesis at commit a836ae0, with
the register files strapped densely, and ran every sign-off check on it
(``signoff run signoff/dematch_partition.toml -j 6``).

Cause
-----

Sign-off counts each register file at 7.5 mW (2 mW of the limits' estimate
on top of its Liberty power) and feeds it at one point of its M4 supply
pins. On R2 the composition table, 6 um wide, was crossed by two VDD straps
of the core grid, and its pins carried the current sideways to them::

   fail drop/VDD: 1.1454 % (at most 0.4), 7.22 mV at u_table.u_macro (4.12, 46.224)
   fail drop/VSS: 0.96762 % (at most 0.4), 6.1 mV at u_table.u_macro (4.12, 45.456)

Fix
---

The grid of R2's routed database was rebuilt four ways in scratch and fed to
sign-off's own solver script with R2's power (``flow/README.md`` has the
table). Each register file now has its own M5 straps at 0.384 um, kept 2 um
off its pin edge, joined to its M4 pins and to M6, and the core's M6 straps
went from 4.32 to 1.44 um.

In the same rebuild the carry marks of ``dematch_result`` moved into
per-word registers, because the ``rtl`` check paired Yosys's flattened names
of the two-dimensional arrays with the wrong RTL bits, and the SRAM models
learned to match fault names in flattened netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - static IR drop, VDD
     - 1.15%
     - 0.34%
   * - setup WNS at SS
     - +12.0 ps
     - +8.7 ps
   * - hold WNS
     - +1.1 ps (FF)
     - -4.6 ps (FF), -0.06 ps (SS)
   * - placed cells
     - 54,157
     - 54,480
   * - wire
     - 271,587 um
     - 272,809 um
   * - M6 wire
     - 4,657 um
     - 3,574 um
   * - power at TT
     - 49.7 mW
     - 49.7 mW
   * - skew (sign-off)
     - 29 ps
     - 22 ps

Sign-off on R3
--------------

Every check passes but two: ``slack`` and ``record``. Among those that
pass for the first time are ``equiv``, ``rtl`` (every register's next state
equals the RTL's), ``structure``, ``crossings``, ``gatesim`` (every run on
both netlists from three random starts and from all ones), ``ir``, ``drc``
and ``lvs`` (the kit has no LVS deck, so the wiring was traced to the cells'
pins). The register files have a typical view only, so every timing figure
across them is an estimate.

The hold misses are two input ports into the first flop of a chain::

   fail hold/func/FF: -0.00458 ns (at least 0), scan_in[1] to fetch_data[11]_reg/SI
   fail hold/func/SS: -6.3e-05 ns (at least 0), scan_in[23] to u_write_arbiter.g_fifo[0].u_fifo.entries[0][20]_reg/SI

The route stage buffered input ports after its hold repair, so the repair
saw each of these ports drive the flop itself.

R4: port buffers ahead of repair
--------------------------------

Run R4 routed R3's clock tree database again at commit 960ad22, with the
route stage buffering input ports before global routing and repair. The
first try, which added the buffers inside the incremental global route,
stopped with ``EST-0104 inconsistent parasitics state``. Detailed routing
converged to 0 markers. Sign-off (``--record``, which wrote
``runs/signoff.csv``) passes every check but ``slack``:

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - setup WNS at SS
     - +8.7 ps
     - +14.4 ps
   * - hold, ``scan_in[1]`` to ``fetch_data[11]_reg/SI``, FF
     - -4.6 ps
     - -3.6 ps
   * - hold, ``scan_in[23]`` to ``entries[0][20]_reg/SI``, SS
     - -0.06 ps
     - -0.4 ps
   * - static IR drop, VDD
     - 0.34%
     - 0.34%

The repair still stops short of its 10 ps margin on these two paths
(RSZ-0064), although their setup slack at SS is +37 and +45 ps, so a delay
cell fits. The flow's global-route estimate put them at +0.1 ps, and the
extracted wires at sign-off take 4 ps more. The fix is an ECO stage on the
routed database that pads every endpoint under the margin with the
extracted parasitics, which is not written yet.

Own checks on R4
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift`` (partition)
     - pass: 24 chains, 8,953 flops loaded, captured and unloaded, 155 s
   * - ``make reset-check`` (both levels, RTL)
     - pass: 1,313 edges at the partition, 1,266 at the top
   * - flat timing, partition alone, every mode
     - setup +14.1 ps (SS), hold -0.7 ps (SS) and -3.3 ps (FF): fail, the
       same two ports as sign-off
   * - skew and insertion delay, ``clk``
     - 39.5 ps at SS (196.7 to 236.2 ps), 23.2 ps at FF: pass (80 ps)
   * - utilization and SLVT share
     - 17 SLVT cells of 54,485 (0.03%): pass
   * - shift-mode IR drop at 1.25 times the shift power
     - 0.140% VDD, 0.142% VSS: pass (0.4%)
