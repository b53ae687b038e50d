Firn-DDM test guide
===================

The slice is tested with full scan in five shift groups and with a memory
BIST over its 14 SRAMs. Group 0 is the top level's own registers with the two
sign SRAMs, and group g + 1 is partition ``u_partition{g}``. Each group has a
clock tree of its own, fed by a clock multiplexer in the spine that selects
``clk`` or the group's shift phase. The ports and the cycle-level rules are
specified in ``interface.rst`` under "Test modes" and "Memory BIST", and the
clock constraints are derived in ``constraints.rst``. Every measured figure
below stands in the table at the end, with the run that measured it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``test_shift``
     - Clock at the groups
     - Constraints
   * - func
     - 0
     - 0
     - 0
     - ``clk``, 1.0 GHz
     - ``firn_ddm.func.sdc``
   * - shift
     - 1
     - 1
     - high during a load
     - ``shift_clk0`` to ``shift_clk4``, 100 MHz
     - ``firn_ddm.shift.sdc``
   * - capture
     - 1
     - 0
     - 0
     - ``clk`` pulses from the tester, 1.0 GHz
     - ``firn_ddm.capture.sdc``
   * - bist
     - 0
     - 0
     - 0
     - ``clk``, 1.0 GHz
     - ``firn_ddm.bist.sdc``

``test_mode`` and ``scan_en`` select the clock of every group and drive the
SE pin of every scan flop, so you must change them only with ``clk`` low and
the shift ring parked, and give no rising edge of ``clk`` and no rise of
``test_shift`` until 10 ns after the change. Changed that way they give no
group an edge. The figures table gives the settling delay of both pins.

Shift groups and their clock trees
----------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Chains (top ports)
     - Shift clock
     - Clock tree
   * - 0
     - top level, sign SRAMs
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``shift_clk0``
     - ``core_clk`` from ``u_group_mux0``, built by the tree builder with
       ``BUFx4`` balance buffers at its root
   * - 1
     - ``u_partition0``
     - ``scan_in[33:10]``, ``scan_out[33:10]``
     - ``shift_clk1``
     - ``u_group_mux1``, a ``BUFx12f`` at the multiplexer and one 3 um from
       the partition's ``clk`` pin, then the partition's own tree
   * - 2
     - ``u_partition1``
     - ``scan_in[57:34]``, ``scan_out[57:34]``
     - ``shift_clk2``
     - as group 1, from ``u_group_mux2``
   * - 3
     - ``u_partition2``
     - ``scan_in[81:58]``, ``scan_out[81:58]``
     - ``shift_clk3``
     - as group 1, from ``u_group_mux3``
   * - 4
     - ``u_partition3``
     - ``scan_in[105:82]``, ``scan_out[105:82]``
     - ``shift_clk4``
     - as group 1, from ``u_group_mux4``

The partition's tree has a ``BUFx12f`` root and ``BUFx4`` and ``BUFx12f``
buffers, and each register file hangs on it at the depth of a leaf. The same
five trees carry ``clk`` in func, capture and bist.

The phases come from a five-bit ring on ``test_clk``
(``u_test_clocking.u_shift_ring``). Each phase is 10 ns long and 4 ns high,
and group g rises 2g ns after group 0. Each phase leaves one ring register
through a buffer (``u_phase_buf0`` to ``u_phase_buf4``), on which its
generated clock is defined. The ring's registers and the first stage of every
synchronizer are not in any chain. Every chain lies in one group and runs
between that group's own scan ports, so no chain crosses groups and the slice
has no lockup latch. A path from one group's flops to the next group's sees
the 2 ns offset less the difference between the two trees' latencies, so
adjacent groups must stay at least 1.6 ns apart at the flops at SS and FF. The measured separation of every pair is in
the table at the end.

Scan load and unload
--------------------

A load shifts as many pulses as the longest chain holds, and the figures
table gives the chain lengths. A shorter chain first receives pad bits,
which have left it by the end of the load. Each chain inverts at every flop,
because ``SDFHx1`` has only ``QN``. The chain files
(``scan_chains.txt`` of each level) list every flop in shift order, first flop
next to ``scan_in``, with its polarity and the polarity at ``scan_out``. At
the top, chains 10 to 105 pass through a partition's chains without
inversion at the boundary.

Drive a load as follows:

1. Reset the ring once after power-up. Hold ``test_rst_n`` low for at least
   three rising edges of ``test_clk`` (two for its synchronizer and one for
   the ring), with ``test_clk`` running at 500 MHz.
2. With ``clk`` low and the ring parked, set ``test_mode`` and then
   ``scan_en`` high, and wait at least 10 ns.
3. Raise ``test_shift``. Let edge S be the first rising edge of ``test_clk``
   that samples it high. Group g then rises at edges S + 2 + g + 5r, for
   pulse r = 0, 1, 2 and so on. Change each chain's ``scan_in`` bit at the
   falling edge of ``test_clk`` before its group rises. The scan ports are
   timed with 4 ns each way against their group's phase.
4. Stop at a rotation boundary. The ring decides at the edge where group 0
   would rise again whether it starts another rotation, so every group always
   gets the same number of pulses. For N pulses, lower ``test_shift`` after
   the edge at which group 0 rises for the N-th time and before the third
   rising edge after it. The ring then shifts in zeros and parks with every
   phase low. Wait 12 ``test_clk`` cycles before the next step.
5. Lower ``scan_en`` with ``clk`` low, keep ``test_mode`` high, wait at least
   10 ns, and capture.

For an unload, repeat steps 2 to 4. The unload of one pattern is the load of
the next.

Capture at 1.0 GHz
------------------

In capture mode every group is clocked by ``clk``, and the capture SDC times
every path at a 1.0 ns period with 30 ps of setup and 8 ps of hold
uncertainty and 5% derates, exactly as in func. You can therefore apply the
launch and capture pulses 1 ns apart. Every SRAM returns, in test mode, the
word on its write data in the same cycle, so the logic behind an SRAM is
observable in capture, and SRAM writes still take effect. After scan test the
SRAM contents are unknown, as after power-up.

The scan shift simulation (``tests/scan_shift``) loads a pattern through all
106 chains of the final netlist, captures one ``clk`` pulse and unloads while
it loads a second pattern, with the ring protocol above checked edge by edge.
It has no delays, so it shows the function of the chains and the ring but not
their timing, which sign-off and the flat timing check cover.

Memory BIST
-----------

The controller runs March C- over all 14 SRAMs, first with a checkerboard
background and then with a solid one, so every SRAM holds zeros afterwards.
Run it as follows:

1. Hold ``test_mode`` and ``scan_en`` low and run ``clk`` at 1.0 GHz with
   ``rst_n`` high.
2. Raise ``bist_start``. It is asynchronous and synchronized to ``clk``, and
   only its rising edge counts. ``bist_done`` and ``bist_fail`` go low, and
   the data path is held as in reset for the whole run.
3. Wait for ``bist_done`` to rise. The specification bounds the run at
   12,000 cycles, and the figures table gives the measured length.
4. Read ``bist_fail`` while ``bist_done`` is high. It is the OR of the 14
   SRAMs' fail flags (three per partition and one per sign SRAM), so a
   failing run does not say which SRAM failed. Both outputs hold until the
   next rising edge of ``bist_start`` or ``rst_n``.
5. Write the composition tables again before traffic, because the run leaves
   every table word zero, which is an invalid profile.

A low ``rst_n`` stops a run and leaves the SRAM contents undefined.

Figures
-------

Timing figures at the top (T15) are sign-off's, which times the partitions
through their Liberty views, unless the source is ``flat_timing.py`` or
``group_separation.py``. Those two time T15 with the R9 partitions flat, one
corner a session (``build/checks/flat/firn_ddm``). Paths that touch an SRAM
rest on typical-only SRAM views and are estimates. None of the worst paths
below touches one. The latest clock pin of every group, however, is an SRAM
clock pin, whose load comes from the SRAM's typical view, so the latest shift
latencies and the separations are marked as estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
     - Source
   * - Top chains
     - 10 chains of 218 or 219 flops, 2,186 flops
     - T15
     - ``build/firn_ddm/scan_chains.txt``
   * - Partition chains
     - 23 chains of 373 flops and one of 374, 8,953 flops
     - R9
     - ``build/dematch_partition/scan_chains.txt``
   * - Slice chains and shift pulses per load
     - 106 chains, 37,998 flops, 374 pulses (3.74 us at 100 MHz)
     - T15, R9
     - ``build/scan/firn_ddm/run.log``
   * - Scan shift simulation, final netlists
     - pass, 0 flops wrong after load, capture and unload
     - T15, R9
     - ``build/scan/firn_ddm/run.log``, ``build/scan/dematch_partition/run.log``
   * - Shift latency from the phase's edge, group 0 (SS / FF)
     - 483.3 to 628.8 / 276.3 to 367.2 ps, 2,190 clock pins, estimate
     - T15, R9
     - ``group_separation.py``
   * - Shift latency, group 1 (SS / FF)
     - 462.6 to 584.6 / 266.0 to 336.6 ps, 8,959 clock pins, estimate
     - T15, R9
     - ``group_separation.py``
   * - Shift latency, group 2 (SS / FF)
     - 479.9 to 603.5 / 280.4 to 352.2 ps, estimate
     - T15, R9
     - ``group_separation.py``
   * - Shift latency, group 3 (SS / FF)
     - 457.2 to 578.0 / 263.1 to 332.7 ps, estimate
     - T15, R9
     - ``group_separation.py``
   * - Shift latency, group 4 (SS / FF)
     - 485.2 to 608.6 / 285.7 to 357.6 ps, estimate
     - T15, R9
     - ``group_separation.py``
   * - Separation of groups 0-1 (SS / FF), at least 1,600 ps
     - 1,833.9 / 1,898.8 ps, estimate
     - T15, R9
     - ``group_separation.py``
   * - Separation of groups 1-2 (SS / FF)
     - 1,895.3 / 1,943.9 ps, estimate
     - T15, R9
     - ``group_separation.py``
   * - Separation of groups 2-3 (SS / FF)
     - 1,853.7 / 1,910.9 ps, estimate
     - T15, R9
     - ``group_separation.py``
   * - Separation of groups 3-4 (SS / FF)
     - 1,907.2 / 1,952.9 ps, estimate
     - T15, R9
     - ``group_separation.py``
   * - Separation of groups 4-0, next rotation (SS / FF)
     - 1,874.7 / 1,918.7 ps, estimate
     - T15, R9
     - ``group_separation.py``
   * - Shift setup, worst at SS
     - +884.9 ps at the top, on ``bist_start`` to
       ``u_bist.u_start_sync.meta_q_reg``, and +5,253.8 ps in the partition,
       on ``scan_in[0]`` to ``g_engine[0].u_engine.label_next[1][18]_reg``
     - T15, R9
     - ``build/signoff/LEVEL/report.json``
   * - Shift hold, worst
     - +8.1 ps at FF at the top, on ``packet_payload[28]_reg`` to
       ``u_dealer.item_cfg_data_q[30]_reg``, and +8.1 ps at FF in the partition,
       on ``g_engine[2].u_engine.s1_lead[1]_reg`` to
       ``g_engine[2].u_engine.lead_position[1]_reg``
     - T15, R9
     - ``build/signoff/LEVEL/report.json``
   * - Shift hold, worst, flat
     - +8.1 ps at FF, on ``u_partition0/g_engine[2].u_engine.s1_lead[1]_reg``
       to ``u_partition0/g_engine[2].u_engine.lead_position[1]_reg``
     - T15, R9
     - ``flat_timing.py``
   * - Capture setup at SS / hold at FF
     - +30.9 / +8.1 ps at the top, +130.2 / +8.1 ps in the partition
     - T15, R9
     - ``build/signoff/LEVEL/report.json``
   * - Capture setup at SS / hold at FF, flat
     - +15.2 / +8.1 ps, on ``in_label[0]`` to ``label[0]_reg`` and
       ``u_partition0/g_engine[2].u_engine.s1_lead[1]_reg`` to
       ``u_partition0/g_engine[2].u_engine.lead_position[1]_reg``. The worst
       path from a partition's result registers to ``u_merge`` has +10.5 ps
       at FF. The flat setup figure is lower than sign-off's because the
       flat check refers the port budget to the mean arrival of the whole
       slice (``runs/release_1_1.rst``)
     - T15, R9
     - ``flat_timing.py``
   * - BIST run, gate simulation of the final netlist
     - ``bist_done`` 5,143 cycles after the ``bist_start`` edge, ``bist_fail``
       0, and 1 with a fault in ``u_partition2.u_outq.u_macro`` or
       ``u_sign_delay.u_sign1.u_macro``
     - T15
     - ``build/signoff/firn_ddm/gatesim``

To refresh the table, run ``make scan-shift`` and ``make checks-timing
checks-separation`` on the new databases and take the sign-off figures from
each level's ``report.json``.
