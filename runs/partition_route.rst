Partition clock tree and routing (R1, R2)
=========================================

Both runs took ``dematch_partition`` from the placed database of run P3
through the clock tree, global and detailed routing to ``6_final.odb`` and
``6_final.gds``, with ``flow/cts.tcl``, ``flow/route.tcl`` and
``flow/final.tcl`` at 8 threads. Setup was repaired at SS and hold at SS and
FF in one session, with the flow SDC's 5% derates and 30/8 ps uncertainty.
The layout and timing checks of sign-off were then run on the final
database of each.

First pass (R1)
---------------

The tree builder stopped at once::

    [ERROR CTS-0114] Clock shift_clk overlaps a previous clock.

The flow SDC puts ``shift_clk`` on the ``clk`` port beside ``clk``. The stage
now deletes ``shift_clk`` before the tree is built and reads the SDC again
with ``::clock_tree_built`` set, which restores it. In R1 the six clock pins
of the register files were joined after the tree to the leaf net of the
nearest flop, about 3 um away. Global routing had no overflow, and the
detailed router converged in eight iterations (17,532, 2,620, 2,048, 28, 5,
3, 3 and 0 markers). One routing run stopped at the detailed router on a
deprecated option (DRT-0509), so R1's detailed routing was run from its
saved ``5_1_global.odb``.

Sign-off found three misses on R1::

    fail hold/func/FF: -0.001719 ns (at least 0), cfg_data_port[4]_reg/QN to u_table.u_macro/wdata_in[4]; 2 of 18122 endpoints miss
    fail slew/func/TT: 72.324 ps (at most 60), g_engine[2].u_engine.label_current[0][11]_reg/CLK; 3 of 8953 pins over
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The hold path showed the cause of the first. The leaf net that reached the
composition table was 64 fF, so its write clock arrived at 154 ps at FF with
a 55 ps slew, against 109 ps at the launching flop. The table's 50 ps hold
time then left nothing for its write data. The slew misses were at flop clock pins
of the builder's own clusters, which spanned up to 50 um. ``scan_in[0]``
drove the first flop of its chain directly, because neither placement nor
hold repair had put a buffer behind it.

Second pass (R2)
----------------

R2 changed three things:

- Each register file gets a ``BUFx12f`` of its own beside its nearest flop,
  fed from the net ahead of that flop's leaf buffer.
- Sinks are clustered by ten within 30 um, which gave 1,003 tree buffers
  instead of 580.
- Any input port that still drives logic after the repair at global
  route gets a ``BUFx2``. That was ``scan_in[0]`` again. The setup repair
  there also keeps every buffer (``-skip_buffer_removal``), so that it
  cannot take out hold buffers.

R2 met every target of the stages. Global routing again had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              380766        161691           42.46%             0 /  0 /  0
    M3              502409        187027           37.23%             0 /  0 /  0
    M4              389452         80101           20.57%             0 /  0 /  0
    M5              357829         26251            7.34%             0 /  0 /  0
    M6              263610          7026            2.67%             0 /  0 /  0

The detailed router converged in seven iterations (17,142, 2,694, 1,942, 40,
7, 7 and 0 markers). Sign-off's timing on the final database::

    figures: die_area_um2=17566 core_area_um2=16994 cell_area_um2=8108.4 wire_length_um=2.7159e+05 power_mw=49.692 period_ns=1 setup_slack_ns=0.012025 hold_slack_ns=0.001102

Figures of each stage in R2 come from the flow's own session (SS and FF
loaded together, estimated or global-route parasitics before the final
stage). Hold is the worst over all modes' clocks, scan shift included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Worst hold at FF (ps)
     - Worst hold at SS (ps)
     - Inserted
     - Run time
   * - clock tree
     - +3.8
     - 0
     - +3.0
     - +11.8
     - 1,003 tree buffers, 31 dummy loads, 3 register-file buffers, 1,499 hold buffers
     - 1 min 58 s
   * - global route
     - +0.4
     - 0
     - +5.2
     - +20.3
     - 41 hold buffers, 18 cells resized for slew, 1 port buffer
     - 8 min (with pin access)
   * - detailed route
     - 
     - 
     - 
     - 
     - 0 markers
     - 15 min 15 s
   * - final, extracted
     - +5.8
     - 0
     - +1.1
     - +20.7
     - fill and decap
     - 2 min 5 s

Sign-off's figures on both runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - setup WNS (SS)
     - +7.5 ps
     - +12.0 ps
   * - worst hold (FF)
     - -1.7 ps, 2 endpoints
     - +1.1 ps
   * - clock latency (SS)
     - 195 ps
     - 201 ps
   * - skew
     - 41 ps
     - 29 ps
   * - worst clock-pin slew (TT)
     - 72.3 ps, 3 pins over 60
     - 14.0 ps
   * - ports without a buffer
     - 1 (``scan_in[0]``)
     - 0
   * - detailed-route markers
     - 0
     - 0
   * - placed cells
     - 53,972
     - 54,157
   * - cell area
     - 8,021 um2
     - 8,108 um2
   * - wire
     - 269,682 um
     - 271,587 um
   * - power at TT
     - 47.4 mW (clock 6.5)
     - 49.7 mW (clock 8.7)
   * - static IR drop, VDD
     - 1.15%
     - 1.15%

The smaller clusters cost 2.2 mW of clock power. The worst setup paths in
R2 run from ``scan_in`` ports into scan inputs, whose 800 ps func-mode
budget leaves them a few ps. The worst register-to-register path has +117.1 ps
in the flow's extracted timing, from ``g_engine[1].u_tail.c_active_reg``
into ``outq_write_data[49]_reg`` (19 levels).

Open
----

- The static IR drop is 1.15% on VDD and 0.97% on VSS, at the composition
  table, against sign-off's limit of 0.4%. The stages here leave the grid
  as the floorplan built it.
- Sign-off's layout and timing checks pass on R2 apart from that drop. Its
  remaining failures are rows of ``signoff/pending`` that no longer cover a
  miss (placement, macros, grid, routing, antenna, power, corners,
  parasitics, slack, clocks, electrical, sdc, constrained and exceptions).
- Hold repair stopped short of its 10 ps margin in every round (RSZ-0064).
  The endpoints left under the margin are scan inputs behind ``scan_in``
  ports, whose setup slack is only a few ps. The extracted hold is met by
  +1.1 ps at FF.
- One clock buffer above the leaves drives 25 sinks, over the flow's own
  fanout limit of 24. The SDC sets no fanout limit.
- The utilization line of ``reports/final_summary.txt`` counts filler and
  decap cells (98.7%). Sign-off's 51.7% is the measure of the design.
- The stages were run one by one with the same commands as the make
  targets, not by make itself. Note that every stage stamp holds
  ``flow/dematch_partition/config.tcl``, so a change to the settings of
  these stages also runs the flow again from synthesis.
- DRC and LVS on the GDS, and the rest of sign-off, were not run.
