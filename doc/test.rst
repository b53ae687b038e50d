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

Every figure below comes from the release build of 1.3, partition run R14
with top run T23 (``runs/release_1_3.rst``). Timing figures at the top are
sign-off's, which times the partitions through their Liberty views, unless
the source is ``flat_timing.py``, ``group_separation.py`` or
``static_settle.py``. Those time T23 with the R14 partitions flat, one corner
a session (``build/checks/flat/firn_ddm``). Paths that touch an SRAM rest on
typical-only SRAM views and are estimates. None of the worst paths below
touches one. The latest clock pin of every partition group, however, is an
SRAM clock pin, whose load comes from the SRAM's typical view, so the latest
shift latencies and the separations are marked as estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Top chains
     - 4 chains of 218 flops and 6 of 219, 2,186 flops
     - ``build/firn_ddm/scan_chains.txt``
   * - Partition chains
     - 23 chains of 373 flops and one of 374, 8,953 flops
     - ``build/dematch_partition/scan_chains.txt``
   * - Slice chains and shift pulses per load
     - 106 chains, 37,998 flops, 374 pulses (3.74 us at 100 MHz)
     - ``build/scan/firn_ddm/run.log``
   * - Scan shift simulation, final netlists
     - pass, 0 flops wrong after load, capture and unload
     - ``build/scan/firn_ddm/run.log``, ``build/scan/dematch_partition/run.log``
   * - Settling delay of ``test_mode`` and ``scan_en`` at SS, latest pin
     - 1,429.8 ps at a scan enable in ``u_partition2``, 924.3 ps in the top's
       group, 456.5 ps at a group multiplexer's select
     - ``static_settle.py``
   * - Shift latency from the phase's edge, group 0 (SS / FF)
     - 422.8 to 564.0 / 239.6 to 337.4 ps, 2,190 clock pins
     - ``group_separation.py``
   * - Shift latency, group 1 (SS / FF)
     - 464.1 to 588.0 / 270.8 to 341.4 ps, 8,959 clock pins, estimate
     - ``group_separation.py``
   * - Shift latency, group 2 (SS / FF)
     - 454.5 to 575.9 / 265.9 to 334.6 ps, estimate
     - ``group_separation.py``
   * - Shift latency, group 3 (SS / FF)
     - 460.4 to 582.7 / 267.4 to 336.7 ps, estimate
     - ``group_separation.py``
   * - Shift latency, group 4 (SS / FF)
     - 459.3 to 581.9 / 266.2 to 335.7 ps, estimate
     - ``group_separation.py``
   * - Separation of groups 0-1 (SS / FF), at least 1,600 ps
     - 1,900.1 / 1,933.3 ps, estimate
     - ``group_separation.py``
   * - Separation of groups 1-2 (SS / FF)
     - 1,866.5 / 1,924.5 ps, estimate
     - ``group_separation.py``
   * - Separation of groups 2-3 (SS / FF)
     - 1,884.6 / 1,932.8 ps, estimate
     - ``group_separation.py``
   * - Separation of groups 3-4 (SS / FF)
     - 1,876.6 / 1,929.5 ps, estimate
     - ``group_separation.py``
   * - Separation of groups 4-0, next rotation (SS / FF)
     - 1,840.9 / 1,903.9 ps, estimate
     - ``group_separation.py``
   * - Shift setup, worst at SS
     - +850.5 ps at the top, on ``bist_start`` to
       ``u_bist.u_start_sync.meta_q_reg``, and +5,282.2 ps in the partition,
       on ``scan_in[2]`` to ``cfg_data_port[27]_reg``
     - ``build/signoff/LEVEL/report.json``
   * - Shift hold, worst at FF
     - +8.1 ps at the top, on ``data_words[140]_reg`` to
       ``data_words[10]_reg``, and +7.8 ps in the partition, on
       ``blk_data[21]`` to ``blk_data_port[21]_reg``
     - ``build/signoff/LEVEL/report.json``
   * - Shift hold, worst at FF, flat
     - +5.0 ps, on ``scan_in[57]`` to
       ``u_partition1/g_engine[0].u_engine.s2_partial[48]_reg``
     - ``flat_timing.py``
   * - Capture setup at SS / hold at FF
     - +83.6 / +8.1 ps at the top, +147.0 / +7.8 ps in the partition
     - ``build/signoff/LEVEL/report.json``
   * - Capture setup at SS / hold at FF, flat
     - +83.7 / +8.0 ps. The worst path from a partition's result registers
       to ``u_merge`` has +11.8 ps of hold at FF
     - ``flat_timing.py``
   * - BIST run, gate simulation of the final netlist
     - ``bist_done`` seen high 5,143 cycles after the ``bist_start`` edge, so
       d = b + 5,142; ``bist_fail`` 0, and 1 with a fault in
       ``u_partition2.u_outq.u_macro`` or ``u_sign_delay.u_sign1.u_macro``
     - ``build/signoff/firn_ddm/gatesim``

To refresh the table, run ``make scan-shift`` and ``make checks-timing
checks-separation checks-static`` on the new databases and take the sign-off figures from
each level's ``report.json``.
