Closure on extracted wires (R5, T7, R6, T8)
============================================

These runs added the ECO stage, fixed the top's static IR drop, rebalanced
the top's clock against the partitions and set the scan budgets of both
levels together. Figures are sign-off's unless a line says it is the flow's
own extraction. Every timing figure that crosses an SRAM rests on
typical-only views and is an estimate.

ECO stage on run R4
-------------------

The partition of run R4 missed hold by 3.6 ps at FF on two scan inputs. The
route stage's repair stops short of such endpoints (RSZ-0064), and a padding
loop inside the route stage had crashed OpenROAD. The new ECO stage extracts
``5_route.odb`` in a session of its own and pads each hold endpoint under
8 ps with a ``BUFx2`` at its pin, where setup has 30 ps to spare. On a copy of
R4's routed database the flow's own extraction read:

.. list-table::
   :header-rows: 1

   * - R4 routed, flow extraction
     - Before the ECO
     - After the ECO and a new extraction
   * - Setup at SS
     - +11.1 ps
     - +3.0 ps
   * - Hold at FF
     - -1.6 ps (``fetch_data[11]_reg/SI``)
     - +4.7 ps
   * - Cells added
     -
     - 10 ``BUFx2``
   * - Detailed-route markers
     - 0
     - 0

Sign-off read hold about 2 ps worse than the flow's extraction on R4 (-3.6
against -1.6 ps), which is why the stage keeps an 8 ps margin. The stage's
first version ran ``repair_timing -hold`` and then ``insert_buffer``, and
OpenROAD stopped with signal 11 at the first insertion, as it had in the
route stage. The stage now pads every endpoint itself.

Partition run R5
----------------

R5 rebuilt the partition from synthesis after the assertion change in the
RTL (commit f488a55), which renamed nets in the netlist. Its ECO stage read
hold at +1.2 ps at FF and left six endpoints under the margin, all of them
first flops of chains behind ``scan_in``, because their setup in the 1 GHz
modes had 17 to 29 ps to spare against the 800 ps ``scan_in`` budget. That
budget was the top's 300 ps share plus the route from the south pins. The
top's own budget fell to 100 ps (below), so the partition's ``scan_in`` and
``scan_out`` budgets fell to 600 and 400 ps. The R5 run was stopped in its
ECO stage and rebuilt from global placement as R6.

Top run T7
----------

T7 took the top from synthesis to GDS at commit 1997ce7 against the views of
partition run R4, at 8 threads, with three changes from T6.

- The spine's outer rows began exactly where the M5 straps stop, 2 um off the
  partitions, so their outer rails had no via and were fed only from the
  spine's west end. T6 read 12.19% of VDD drop at the east end of those rows.
  The partition halo is now 2.5 um.
- Everywhere else T6 read 2 to 3%, most of it in the thin M9. The M8 and M9
  mesh went from a 10.8 to a 5.4 um pitch, which doubles the bump feed points
  (63 for VDD, 66 for VSS).
- The ``core_clk`` balance stopped at equal placement estimates in T6, which
  put 8 buffers on the root. Extracted, the top's registers were then clocked
  469 to 540 ps and the partitions' flops 385 to 457 ps. The loop now aims
  77 ps below the partitions' estimate and put 4 buffers on the root.
- The top's scan budget in the 1 GHz modes fell from 300 to 100 ps. With
  300 ps, hold repair in the flow stopped at setup and shift-mode hold missed
  by 77.6 ps at ``u_partition1/scan_in[0]``.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - T6
     - T7
   * - Setup, worst mode and corner
     - -19.1 ps (func, SS)
     - +45.9 ps
   * - Hold, worst mode and corner
     - -77.6 ps (shift, SS)
     - +5.2 ps (shift, FF)
   * - Pins over the slew limit
     - 8
     - 0
   * - Static IR drop, VDD
     - 12.19%
     - 0.77%
   * - Cells
     - 13,866
     - 12,847
   * - Slice skew, own script, SS and FF
     - 155.5 and 111.0 ps
     - 88.8 and 59.7 ps
   * - Flat timing, own script
     - hold -40.9 ps at SS
     - met in every mode (hold +1.7 ps at FF)
   * - Group separation, own script
     - 1,728 ps
     - 1,843 ps

The ECO stage padded 23 endpoints and swapped 14 ``BUFx2`` drivers of the
``cfg_*`` broadcast nets for ``BUFx6f``. Those nets run from the spine to
three partitions and reached 369 ps of slew against 320 ps. ``repair_design``
judges them by placement estimates and saw nothing.

Detailed routing after the ECO first stopped on DRT-1231 at
``packet_payload[22]_reg/SI``, a pin of a net that the ECO had not touched.
The stage now takes the wires of such a net off and routes again. It then
ended with five markers, four of them M2 shorts between a pad's output and
a neighbouring net, with every pad legalized in the row beside its flop's
SI pin. Taking the wires of those nets off and routing them again gave the
same five markers twice, so the pads now go five rows off their endpoint.

Partition run R6
----------------

R6 took R5's netlist and floorplan (the same RTL) through global placement to
its views with ``scan_in`` at 600 ps and ``scan_out`` at 400 ps in the 1 GHz
modes, at 8 threads. Its ECO stage ran the version of ``flow/eco.tcl`` from
commit d5faa5b. The later versions change only what the stage does when the
router leaves markers, and R6's router left none.

.. list-table::
   :header-rows: 1

   * - Partition
     - R4
     - R6
   * - Setup at SS, flow extraction after routing
     - +11.1 ps
     - +101.9 ps
   * - Hold at FF, flow extraction after routing
     - -1.6 ps
     - +4.3 ps
   * - Endpoints padded by the ECO stage
     -
     - 13, none left under the margin
   * - Hold at FF, flow extraction, final
     - -1.6 ps
     - +8.1 ps
   * - Cells
     - 54,485
     - 53,747
   * - Detailed-route markers after the ECO
     -
     - 0

The worst setup paths of R4 were ``scan_in`` paths against the 800 ps
budget. With 600 ps the worst setup path of R6 runs from the write
arbiter's FIFO count to the output queue's write data (+101.9 ps).

Top run T8
----------

T8 repeated T7 against the views of R6, at commit cdc9e64. Its ECO stage
padded 13 endpoints, put a ``BUFx4`` behind two other drivers over the slew
limit, swapped six ``cfg_*`` drivers and routed clean at the first attempt.
Sign-off without DRC (``build/so-t8``) passed every check but two:

.. code-block:: text

   fail hold/shift/FF: -0.004521 ns (at least 0), scan_in[34] to u_partition1/scan_in[0]
   fail slew/func/TT: 109.53 ps (at most 60), u_test_clocking.u_shift_ring.run_reg/CLK; 2 of 2197 pins over

The ECO stage had read +8.2 ps on that hold path. With SS and FF loaded in
one session, the divided shift clocks take the slow corner's latency up to
the ring at FF as well, so the stage's view of shift-mode hold at the top is
optimistic. The top's ECO now pads to 20 ps. The slew is on one ``test_clk``
leaf that the tree builder drew from the ring's synchronizers at the south
test pins to the ring in the spine, 110 um. In T7 the same leaf happened to
reach 45 ps. The clock stage now gives the far sinks of a ``test_clk`` leaf
their own buffer.

Sign-off's DRC of T6's GDS, run once, found 389 markers of M6.W.2 (M6's
vertical width over 640 nm) in 192 of 957 windows. They are the M6 pads of
the M5-to-M8 via stacks of the spine's straps, as tall as the 1.6 um M8
strap. With ``-max_rows 2`` on those connections the floorplan holds none of
its 3,616 former pads over 640 nm.

Top run T9
----------

T9 took the top from floorplan to GDS against the views of R6 at commit
567a583, with the two-row M5-to-M8 stacks, the split ``test_clk`` leaf and
the ECO stage's 20 ps margin on shift-mode partition pins. A 20 ps margin on
every endpoint had first padded 1,513 endpoints. The run was stopped there,
and with the margin kept to those pins the stage padded 65 endpoints and
routed clean at the first attempt. T9 is the top that ``runs/signoff.csv``
records.

The whole sign-off run of T9 (``build/signoff/firn_ddm``) passes 28 checks,
DRC, LVS, gate simulation (the BIST runs included), IR drop (1.63% of VDD)
and the partition's level among them, and misses on one endpoint:

.. code-block:: text

   fail hold/shift/TT: -0.0011 ns (at least 0), scan_in[34] to u_partition1/scan_in[0]
   fail hold/shift/FF: -0.016857 ns (at least 0), scan_in[34] to u_partition1/scan_in[0]

The ECO stage read this path above its 20 ps margin. In sign-off's session
at FF the port's budget counts from 108 ps of shift-phase latency, while the
ECO's two-corner session takes the slow corner's latency up to the ring
there, so both its launch and its capture come late and its slack reads
at least 37 ps better. Flat timing of the same layouts, one corner a session,
meets the path (shift mode, +8.1 ps at FF), because there the budget counts
from the partition's own flops. The fix is to time hold for the ECO in a
session with FF alone. It was not run.

The two-row M5-to-M8 stacks raised the top's static drop from 0.77% of VDD
in T7 to 1.63% in T9, still under the top's 2%.

.. list-table::
   :header-rows: 1

   * - Own check on T9
     - Result
   * - Flat timing, every mode, SS and FF
     - pass, worst hold +1.3 ps (func, FF), worst setup +14.1 ps (func, SS)
   * - Slice skew
     - 86.7 ps at SS, 61.6 ps at FF, against 100 ps
   * - Skew inside a partition
     - 39.5 ps at SS, against 80 ps
   * - Group separation
     - at least 1,858 ps at SS and 1,903 ps at FF, against 1,600 ps
   * - Scan shift simulation
     - pass, 106 chains, 37,998 flops
   * - Shift-mode IR drop, at 1.25 times shift power
     - 0.70% VDD at the top, 0.84% across the slice
   * - SLVT share
     - 0.06% at the top, 0.03% in the partition
