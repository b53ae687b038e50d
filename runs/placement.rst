Placement of both levels (P2, P3, T3)
=====================================

Both levels were placed at full size with scan flops in, at SS with 5%
derates and the flow SDC's 30 ps setup uncertainty, and ideal clocks.

P2 placed the partition with 20 scan chains and met timing, but the
floorplan and scan check failed on the chains::

    chain 0 holds 447 flops, more than 400
    FAIL  20 chains, 8953 flops, longest 448, 0 plain flops, 20 faults

The partition holds 8,953 flops, so the partition's scan ports were raised to
24 chains (``scan_in[23:0]``) and the top's to 106. P3 repeated the run::

    setup WNS 41.3 ps, TNS 0.0 ps
    core 16993.5 um2, cells 7778.1 um2, macros 617.1 um2, utilization 49.4%
    cells 51381: LVT 50696 (98.7%), RVT 685 (1.3%), SLVT 0 (0.0%)
    pass  24 chains, 8953 flops, longest 374, 0 plain flops, 0 faults

The worst partition path starts at ``scan_in[0]`` and ends at a scan input
with no logic, so its slack is set by the flow SDC's port budget. The worst
register-to-register path has +141.9 ps, from a tail unit into the output
queue's write data (13 levels).

T3 placed the top with the partition's abstract from P3::

    setup WNS 128.3 ps, TNS 0.0 ps
    core 86830.3 um2, cells 1766.5 um2, macros 71667.5 um2, utilization 84.6%
    cells 10825: LVT 10583 (97.8%), RVT 242 (2.2%), SLVT 0 (0.0%)

Its worst paths run from the BIST reset register into the output stage and
the packet parser (11 and 12 levels).

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
     - T3
   * - WNS
     - +59.8 ps
     - +41.3 ps
     - +128.3 ps
   * - Die
     - 149.9 x 117.2 um
     - 149.9 x 117.2 um
     - 328.3 x 268.4 um
   * - Longest chain
     - 448
     - 374
     - 
   * - SLVT share
     - 0%
     - 0%
     - 0%

T4 placed the top again after the sign SRAMs were stood unturned in a 45 um
spine (``sign_sram_access.rst``), with the same partition abstract::

    setup WNS 211.0 ps, TNS 0.0 ps
    core 91761.9 um2, cells 1782.1 um2, macros 71667.5 um2, utilization 80.0%
    cells 10779: LVT 10553 (97.9%), RVT 226 (2.1%), SLVT 0 (0.0%)

The die is 328.3 x 283.5 um, 1.16:1. The top was synthesized again for this
run, so the gain in slack cannot be credited to the floorplan alone.

Not checked: hold, clock skew and group separation (no clock tree yet), and
the interface timing across the partition boundary, which the abstract from
placement with ideal clocks makes optimistic.
