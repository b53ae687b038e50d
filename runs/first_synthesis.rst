First synthesis of the partition (S1, S2)
=========================================

The first synthesis of ``dematch_partition`` sets ``ENGINES``. Both runs
synthesized the partition alone with Yosys (``read_slang``, RVT and LVT SS
libraries, ABC at 500 ps) and timed it in OpenSTA at 1000 ps with 30 ps
uncertainty, ideal clock and no wires, with the SRAM wrappers as black boxes.

.. list-table::
   :header-rows: 1

   * - Run
     - ENGINES
     - Cells
     - Flops
     - Worst stage arrival
   * - S1
     - 4
     - 53,257
     - 9,353
     - 895 ps (tail unit, first stage)
   * - S1
     - 5
     - 65,518
     - 11,416
     - 888 ps
   * - S2
     - 4
     - 46,756
     - 8,945
     - 632 ps (engine stage 1)
   * - S2
     - 5
     - 57,587
     - 10,899
     - 649 ps

The plan estimated 24,000 cells a partition and 112,000 placed cells for the
slice. Four engines come nearest to that figure, so ``ENGINES`` stays at 4.
The slice is nevertheless about twice the plan: four partitions of about
51,400 placed cells and a top of 10,800 give about 216,300. Two 16x17 range
products and two 8x24 boundary products in every engine take about 4,000
cells each engine in S1, the engines' state 1,458 flops each, and the write
arbiter's word buffers and the result port's carry marks about 9,200 cells
together. The partition stays within the size check of the sign-off (1.5
times the locked 48,000).

Between S1 and S2 the stages were shortened in the RTL: the boundary value F
is Booth-coded a turn ahead, hi - lo is folded into the stage 2 sums, stage 2
uses carry-select adders, the tail rounds without an adder, and the result
port looks up its marks one cycle earlier. Every vector set still matched bit
for bit at 4 and 5 engines after each step, and the top-level bench passed.

Not done: a smaller engine. Quarter-word label buffers and shared write
buffering were left for later, since they change how the engines fetch and
write.
