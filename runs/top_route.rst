Top clock tree and routing (T5)
===============================

Run T5 took ``firn_ddm`` from synthesis through its clock tree and into
routing with the scripts of commit 960ad22, against the partition views of run R3 (the clock
stage) and R4 (routing and later). It is the first run of the top's clock,
route and final stages, and four attempts failed before it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tool's lines
     - Cause
     - Fix
   * - tree over the whole ``clk`` network
     - ``CTS-0033 Balancing latency for clock clk``, ``inserted 1434 delay
       buffers``, setup WNS -26.9 ns
     - the builder balanced the multiplexers' one-sink outputs to the
       partitions against latencies that the placed partition's view (its
       ``clk`` pin at 4,287 fF) does not state
     - trees of ``core_clk`` and ``test_clk`` only (``-clk_nets``), with the
       trunk and the partition branches buffered by the script
   * - default obstruction handling
     - leaf buffers of spine registers at x = 319.3 um, one leaf at 398 ps
     - the builder treated the spine as blocked and moved its buffers to the
       east channel
     - ``-no_obstruction_aware``
   * - hold repair with the static pins timed
     - ``RSZ-0060 Max buffer count reached`` after 3,582 hold buffers
     - ``scan_en`` and ``test_mode`` had a zero input delay on ``clk`` and a
       hold check against 370 ps of tree at every scan enable pin
     - no hold check from the static pins in the top's flow SDC
   * - shift clocks deleted while the tree was built
     - ``RSZ-0060`` again after 3,565 hold buffers, 4,026 endpoints under the
       margin, the worst ``in_label[17]`` to ``label[17]_reg`` at -219 ps in
       path group ``shift_clk0``
     - the SDC read again after ``delete_clock`` no longer kept ``clk`` and
       the shift phases apart, so repair padded paths between them
     - the top deletes no clock (its phases sit on their own pins), which
       left 585 endpoints

Balance
-------

The script reads the partition's own latency at SS (181 to 256 ps in its
final report) and delays the root of ``core_clk`` until the top's registers
are clocked with the partitions' flops on average. At FF the same buffers
came within 1 ps of the partitions in a trial with 6 of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - mean latency at SS before balancing, top registers
     - 287.3 ps
   * - mean latency at SS, partitions' flops (branch plus 218.2 ps inside)
     - 448.6 ps
   * - balance buffers (``BUFx4``)
     - 7
   * - mean latency at SS after balancing, top registers
     - 442.3 ps
   * - hold buffers inserted at the clock stage
     - 1,989
   * - setup WNS after the clock stage (flow, SS)
     - -22.4 ps, TNS -205.6 ps

The setup misses after the clock stage are the partitions' scan inputs in
func mode, from a top ``scan_in`` port through hold buffers to a partition
pin (``scan_in[86]`` to ``u_partition3/scan_in[4]``, nine cells). Their
func-mode budget of 300 ps at the top and the partition's own hold
requirement at the pin leave a window that the hold buffers fill.

Global routing
--------------

Global routing of T5 was still in its maze-routing iterations after 30
minutes. A scratch global route of the same clock-tree database with five
congestion iterations ended with 9,821 overflowing edges at 10.6% average
usage::

   M2    571134   79592   13.94%   3 / 0 / 1784
   M4    515945   65160   12.63%   3 / 0 / 2505
   M6    401565   53111   13.23%   7 / 0 / 5053
   Total 3092666 327678   10.60%  15 / 6 / 9821

Binned by 20 x 10 um, the overflow lies around the sign SRAMs (x 160 to
220 um, y 110 to 170 um), with the worst bins at x 180 to 200 um. The
partitions' ``blk_*`` pins take the first 2 to 30% of their spine edge, which
for ``u_partition1`` and ``u_partition3`` is x 172 to 214 um, exactly the
span of the two sign SRAMs (x 173.7 to 210.1 um). The dealer's registers for
those two partitions cannot stand in front of their pins, so some 280 nets
(two partitions' ``blk_*`` and ``cfg_*``) squeeze round and over the SRAMs
on M5 to M7, where the SRAMs' own M5 straps also run. The placement picture
``firn_ddm_place.png`` shows the empty span beside the SRAMs.

The partitions' pins all lie in the west two thirds of their spine edge
(x 20 to 101 um of 150 um, from the abstract). Two placements of the SRAMs
were judged at global route (five congestion iterations, scratch runs from
the same netlist and scripts):

.. list-table::
   :header-rows: 1

   * - Sign SRAMs
     - Overflow
     - Where
   * - x 174 to 210 um, MY (T5)
     - 9,821
     - in front of the east partitions' ``blk_*`` pins
   * - x 116 to 152 um, MY, in front of the west partitions' pin-free span
     - 4,003 (M6 2,919)
     - over the SRAMs, which cut the spine's west-east traffic
   * - x 275 to 311 um, R0, in front of the east partitions' pin-free span
       (T6)
     - 0
     -

At the spine's east end only the merge's output to the output stage and the
``out_*`` ports pass the SRAMs. The floorplan now places them there, turned
R0 so that their pins face west to the merge (review row F2).

Open
----

- T5 was stopped in global routing. Run T6, with the SRAMs at the east end,
  was started through the full flow at 12 threads.
- The scan inputs of the partitions miss setup by up to 22 ps in func mode
  after the clock stage, through the hold buffers that the same paths need
  (``scan_in[86]`` to ``u_partition3/scan_in[4]``). Their func-mode budgets
  at both levels must be set together.
- The partition's flow reads the SDC again after ``delete_clock shift_clk``
  in the same way, so its hold repair also padded paths between ``clk`` and
  ``shift_clk``, which never run together. Its 1,500 hold buffers were not
  broken down by clock.

T6: the top routed to GDS
-------------------------

Run T6 took the top from synthesis to GDS at commit 22adb50 with the sign
SRAMs at the spine's east end, at 12 threads, against the partition views of
run R4. The clock stage put 7 balance buffers on ``core_clk`` (mean latency
at SS 463 ps at the top's registers and at the partitions' flops alike).

.. list-table::
   :header-rows: 1

   * - Figure (flow's reports, SS, extracted)
     - T6
   * - global-route overflow
     - 0
   * - detailed-route markers
     - 0
   * - placed cells (no fill, taps or decap)
     - 13,866, 2,058 um2, 10.2% of the core outside the macros
   * - flavours
     - 78.0% LVT, 21.3% RVT, 0.7% SLVT
   * - setup WNS
     - -21.3 ps, TNS -145.2 ps, all on partition scan inputs in func mode
       (``scan_in[96]`` to ``u_partition3/scan_in[14]``)
   * - worst hold
     - -77.6 ps in shift mode (``u_partition1/scan_in[0]``), -6.0 ps on
       ``u_bist.start_sync_reg/D``, -1.0 ps on ``u_merge.res_data_q[249]``

The scan input misses at the top and the partition's own scan input hold
misses come from the same budgets: 300 ps (top) and 800 ps (partition) in
func mode, and a zero minimum everywhere. They are the next change, made at
both levels together.

Sign-off's timing and layout checks on T6 (``--only timing`` and ``--only
layout``, with the partitions by their R4 views) pass placement, macros,
grid, routing, antenna, power, corners, parasitics, clocks, sdc, constrained
and exceptions. They find:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -19.1 ps (func, SS, 13 partition scan inputs); hold -77.6 ps
       (shift, SS, ``scan_in[34]`` to ``u_partition1/scan_in[0]``) and
       -6.0 ps (func, FF, ``u_bist.start_sync_reg``)
   * - electrical
     - 8 pins over the 0.32 ns slew limit, worst 0.401 ns
   * - ir
     - 12.19% of VDD at ``hold5364`` (271.4, 121.2 um), 3.36% of VSS at
       ``u_sign1``, against the top's 2%
   * - power
     - 214.9 mW (the partitions at 49.7 mW each from their own run)
   * - wire
     - 178,310 um

The drop sits in the spine rows beside the SRAMs' west edge, where the
spine's M5 straps stop 2 um short of the macros and the rails are fed only
along M2, as at the partitions' edges before T6 (``partition_halo``). DRC,
LVS and gate simulation were not run on T6. The logic checks (``--only
logic``) pass: equivalence with the synthesized netlist, every register's
next state equal to the RTL's, structure and crossings.

Own checks on T6
----------------

The flat checks read the top's and the partition's final netlists and SPEFs
in one ``sta`` session a corner and mode (``make checks-timing
checks-skew checks-separation``).

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - setup WNS, every mode
     - +34.8 ps
     - +209.6 ps
   * - hold WNS, func, capture and bist
     - -40.9 ps (TNS -465 ps)
     - -30.0 ps (TNS -1,362 ps)
   * - hold WNS, shift
     - +25.8 ps
     - -6.0 ps
   * - skew of ``clk``, each partition
     - 39.5 ps
     - 23.2 ps
   * - skew of ``clk``, the top's registers
     - 71.2 ps
     - 65.8 ps
   * - skew of ``clk``, the whole slice (limit 100 ps)
     - 155.5 ps (fail)
     - 111.0 ps (fail)
   * - smallest separation of adjacent shift groups (limit 1,600 ps)
     - 1,727.7 ps (groups 0 and 1)
     - 1,825.1 ps (groups 0 and 1)

The worst flat hold paths run from top ``scan_in`` ports into the SI pins of
``u_merge`` registers and from partition ``res_data`` registers into
``u_merge`` (-7.9 ps). The flat script takes its port budgets from every
register of the slice, while sign-off times the top with the partitions'
views, so the port figures differ. With extracted wires the top's registers
are clocked 469 to 540 ps at SS and the partitions' flops 385 to 457 ps: the
seven balance buffers that the flow's estimate asked for are about three too
many, and the latest sink is a sign SRAM's clock pin.
