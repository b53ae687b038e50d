Firn-DDM implementation plan
============================

Firn-DDM returns the data bits of constant-composition shaped DP-64QAM. One
slice takes 16 two-bit amplitude labels and 16 sign bits per cycle of a
1.0 GHz clock, cuts the labels into 128-amplitude blocks and deals the blocks
round-robin to four copies of one hardened partition. Each partition runs
arithmetic dematcher engines that rebuild each block's data bits exactly as
the transmit matcher's fixed-point arithmetic defines them. The top level
delays the signs by a fixed number of cycles, merges them with the dematched
bits and drives 64-bit words out. What is seen at the ports is specified in
``interface.rst``, the arithmetic is derived in ``arithmetic.rst``, the
constraints in ``constraints.rst`` and the review of this plan in
``design_review.rst``.

The slice is built in ASAP7 and signed off at the slow corner (SS, 0.63 V,
100 C) with 5% on-chip variation, and for hold at the fast corner too.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``firn_ddm``, with partitions ``u_partition0`` to ``u_partition3``
   * - Partition
     - ``dematch_partition``, parameter ``ENGINES`` (4)
   * - Modes
     - ``func``, ``shift``, ``capture``, ``bist``
   * - Top clocks
     - ``clk`` (1.0 GHz), ``test_clk`` (500 MHz), ``shift_clk0`` to
       ``shift_clk4`` (100 MHz, generated)
   * - Partition clocks
     - ``clk`` in func, capture and bist, ``shift_clk`` in shift, both on
       port ``clk``
   * - Top port prefixes
     - ``in_`` (west), ``out_`` (east), ``test_``, ``scan_``, ``bist_``
       (south), ``clk`` and ``rst_n`` (north)
   * - Partition port prefixes
     - ``blk_``, ``cfg_``, ``res_``, ``bist_``, ``scan_``, ``test_``, with
       ``clk`` and ``rst_n``

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Work
   * - top
     - input stage
     - registers ``in_*`` at the west pins and separates data beats from
       configuration beats
   * - top
     - configuration
     - parses and checks packets, keeps the schedule, issues table writes
   * - top
     - dealer
     - pairs beats into 64-bit queue words, tags each block with its
       profile, sends words and table writes to the partitions
   * - top
     - sign delay
     - a cycle-exact delay line of signs and beat markers in two 256x64
       single-port SRAMs
   * - top
     - merge and output
     - requests each block's result, packs the record, registers ``out_*``
       at the east pins
   * - top
     - memory BIST
     - March C- with solid and checkerboard backgrounds over all 14 SRAMs
   * - top
     - test clocking
     - five-bit ring on ``test_clk`` that makes the five shift phases, and
       one clock multiplexer ahead of each group's tree
   * - partition
     - block queue
     - 128x64 1R1W SRAM, 32 block slots of 4 words
   * - partition
     - composition table
     - 32x46 1R1W SRAM
   * - partition
     - engine scheduler
     - gives block m to engine m mod 4 and context (m div 4) mod 4, and
       fetches queue words ahead of need
   * - partition
     - dematcher engine
     - four per partition, one amplitude per cycle, four blocks interleaved,
       one tail unit each
   * - partition
     - output bit queue
     - 64x64 1R1W SRAM, 16 block regions of 4 words, one write port shared by
       engines and tails
   * - partition
     - BIST collar
     - multiplexers and a comparator at each SRAM wrapper, one fail flag per
       SRAM

Every SRAM, clock multiplexer and synchronizer sits behind a wrapper module.
The kit's fakeregfile views have no usable simulation model, so the project
writes models of the four macros with the kit's pin names (``sim/macros``).

Throughput
----------

Each engine takes one amplitude per cycle, and four engines per partition
give 16 amplitudes per cycle over the four partitions, which is the full
input rate. A context holds one block for 128 turns of 4 cycles, so four
contexts in an engine cover 512 cycles. At full rate a partition receives a
block every 32 cycles and an engine every 128, so each context starts a new
block exactly as its previous block ends, and the tail units take the end of
every block off the contexts.

Engine implementation
---------------------

Each engine holds four block contexts, which take turns in a four-stage
range loop, so every block advances one amplitude every four cycles. Stage 1
selects the cumulative counts, tests for a misfit and forms both range
products R x F in carry-save form from Booth digits of F, which was formed a
turn earlier. Stage 2 adds the products with hi - lo folded into the sums and
forms the new range, the window and its carry. Stage 3 counts leading zeros,
shifts and emits bits, and stage 4 packs them and closes the loop.

Settled bits enter a 64-bit partial word as soon as they leave the window,
and only the position of the outstanding run's lead is kept. A carry flips the
bits from the lead up to the newest bit, in the partial word, and for words
already written to the output bit queue it sets a carry mark (a word and a
bit position) of the block's region. The result port applies the marks as it
reads the words. Holding words back until their runs settle would let every
context settle up to three words in one step, more than one write port can
take. With marks, each context writes at most one word every eight turns.
The arithmetic that this scheme implements is derived in
``arithmetic.rst``.

At the 128th amplitude the block's end state moves to the engine's tail unit,
which applies the final rule, writes the partial and remaining words and
records the region's k and misfit flag. The engines and tails share the
output bit queue's write port through a round-robin arbiter with a
four-word buffer per engine. With every context completing a word in one
window and a four-word tail at the same time, a word waits at most 17 cycles,
well within the result deadline. A block that does not fit stops its
arithmetic, keeps its 128 turns and writes nothing more, and the result port
returns zero words for its region.

Size
----

The first synthesis sets ``ENGINES``. With four engines the partition
synthesized to 53,257 cells and with five to 65,518 (run S1 in ``runs/``).
Four engines come nearest to the plan's 112,000 placed cells for the slice,
so ``ENGINES`` is 4. After the stages were shortened the partition has 46,756
cells in that synthesis and 52,678 in the flow's, and places at 51,381; the
top places at 10,825. The slice therefore holds about 216,300 placed cells,
about twice the estimate. The engines' multipliers and state, the write
buffers and the carry marks take most of it (``runs/first_synthesis.rst``).

Pipeline and latency
--------------------

Edges are counted from edge n, at which a block's last beat is sampled into
the input registers. The latency L is fixed, so the sign delay can realign
the signs with the dematched bits.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - n+1 to n+3
     - count the beat and complete the queue word, read the schedule and step
       the pointers, drive the partition's port registers
   * - n+4
     - partition samples the last word (t = n+4)
   * - t+1 to t+2
     - write the queue, read and check the composition-table entry
   * - t+3 to t+6
     - the block starts in its context's next turn (wait of 0 to 3)
   * - up to t+518
     - 128 amplitudes at one per context turn of 4 cycles
   * - up to t+534
     - tail unit applies the final rule and writes the last words
   * - n+538
     - the block's last-beat marker leaves the sign delay (L_sign = 537)
   * - n+540
     - partition samples the merge's request (t+536)
   * - n+543 to n+546
     - partition drives the four result words
   * - n+544 to n+549
     - merge takes the words, shifts the signs by k mod 64 and packs the
       record
   * - n+550
     - first word driven on ``out_*``

So L = 550. The requirement bounds the whole latency at 600 cycles. The first
beat of a block with consecutive beats enters at n-7 and its record ends by
n+555, 562 cycles later.

The output bit queue holds 16 blocks, and block m+16 of a partition reuses
block m's region. Blocks of one partition arrive at least 32 cycles apart, so
block m+16's last word arrives at t+512 or later, and its first word cannot be
written before about ten amplitudes, 40 cycles, after it starts. The merge
reads block m at t+537 to t+540, at least 11 cycles ahead of that write. A
block that does not fit writes no further word after it stops, so it keeps
the same margin. The block queue holds 32 blocks, twice what is in flight.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Use
   * - block queue
     - fakeregfile_128x64
     - 8.36 x 33.60
     - 4
     - amplitude words, written by the dealer, read by the engines
   * - composition table
     - fakeregfile_32x46
     - 6.08 x 16.80
     - 4
     - profiles, written by configuration, read once per block
   * - output bit queue
     - fakeregfile_64x64
     - 8.36 x 28.00
     - 4
     - dematched bits, written by engines and tails, read by the merge
   * - sign delay
     - fakeram_256x64
     - 16.72 x 42.00
     - 2
     - signs and beat markers, one 128-bit row every 4 cycles

Each sign SRAM takes one write and one read in every 4-cycle frame, so a
single port is enough. The delay needs about L/4 rows, well within 256. The
macros have only typical timing views, so their timing carries a 10% derate
and every figure that rests on them is an estimate.

Clocks, modes and test
----------------------

``clk`` is the core clock and ``test_clk`` is asynchronous to it. In shift
mode a five-bit ring on ``test_clk`` makes the phases ``shift_clk0`` to
``shift_clk4``, each 10 ns with 4 ns high and rising edges 2 ns apart. Each
phase is one ring register followed by a buffer, on which its generated clock
is defined. The ring starts from all zeros by shifting in two ones, rotates
while ``test_shift`` is high, and at each rotation boundary either starts
another rotation or shifts in zeros until it is parked. Every group therefore
gets the same number of complete pulses.

Group 0 is the top's registers and group g+1 is ``u_partition{g}``. Each
group's tree starts at a clock multiplexer in the spine next to the group's
clock pin. It selects the group's shift phase while ``scan_en`` and
``test_mode`` are high and ``clk`` otherwise. The test protocol changes
``scan_en`` only with ``clk`` low and the ring parked, so no multiplexer
switches while either input is high.

Scan is full scan with ASAP7 SDFH flops, which have no reset, so every
register uses a synchronous reset. Chains of at most 400 flops are stitched by
location after placement, each within its group and between that group's scan
ports, so no chain hop crosses groups and no lockup latch is needed. A
partition has 8,953 flops in 24 chains of at most 374, and the top has 2,186
scan flops in 10 chains. The ring
and the first stage of every synchronizer stay out of the chains. Adjacent
groups must stay at least 1.6 ns apart at the flops at both corners, so the
five trees are matched within 400 ps in shift and within the 100 ps skew
target in func.

Resets
------

``rst_n`` is synchronized in the spine by two registers and sent through one
register stage to each partition, which registers it once more. The data
path reset is the synchronized ``rst_n`` or a BIST run in progress, so the end
of a BIST run releases the data path exactly as a reset does.
``test_rst_n`` resets only the ring.

Floorplan
---------

A partition is a rectangle whose long edge faces the spine, with every port
on that edge. Its area is the cell area plus the macro area, divided by the
54% target utilization. The plan's estimate of 24,000 cells gave about
7,400 um2. The synthesized partition has 7,774 um2 of cells, so with 10% for
the tree and repair and 617 um2 of SRAM the core is (7,774 x 1.10 + 617) /
0.54 = 16,994 um2, 147.7 x 115.0 um, and the die is 149.9 x 117.2 um at
1.28:1. The block queue and the composition table stand
at the west end of the spine edge and the output bit queue at its east end,
flush with the core edges and turned so that their pins face the engines,
which sit between and above them. The partition is routed on M1 to M6 with
its power straps on M5 and M6 as block pins.

The top is two rows of two partitions on either side of a spine that runs
west to east. The north row stands as drawn and the south row is mirrored
about the x-axis, so every partition's port edge faces the spine and the port
order along it is kept. Channels between partitions and to the die edge are
at most 10 um. The spine band is 45 um tall. It holds the input stage
at its west end, configuration, dealer, BIST, reset and test clocking near the
middle, and the merge and output stage toward its east end. The two sign
SRAMs stand side by side at the east end of the spine, in front of the part
of the east partitions' edge that carries no pin, unmirrored (R0) so that
their pin edges face west toward the merge. Because they fill the spine's
height, the spine's traffic can pass them only on M5 to M7, so they must not
stand between the dealer and any partition pins. They cannot be turned by a right
angle: each pin is a small M4 square inside the macro's M4 obstruction and M4
runs only horizontally, so a turned SRAM leaves the router no access point on
any pin (``runs/sign_sram_access.rst``). Standing, they set the spine at
42 um plus two 1.5 um halos, 45 um. Test signals reach
the spine through the channel between the south-row partitions and the clock
comes down the channel between the north-row partitions. With the partitions
above, channels of 9.5 um and a 45 um spine, the die is 328.3 x 283.5 um,
1.16:1. Top signals use M1 to M7,
and M8 and M9 carry power.

Power and IR drop
-----------------

The requirement allows 3% static drop at 1.25 times the larger of full-load
functional power and shift power. Sign-off measures drop at the workload's
own power, so the limit there is 3 / 1.25 = 2.4%, shared as 0.4% inside a
partition (from its M6 pins) and 2.0% in the top (from the bumps to the
partition pins and the top's cells). Bumps lie on a 50 um grid over the whole
outline, VDD and VSS alternating, each fed over its pad's footprint on the M9
straps. Each SRAM counts 2 mW. Full load means every engine multiplies in
every cycle, about 1.6 W/mm2 by estimate, so the top needs a dense M8 and M9
mesh with straps that line up with the partitions' pins in both rows.

Risks
-----

The 650 ps input budget needs the input registers within a few microns of
the west pins and a low, matched clock latency there. The range loop's
multiply competes with the 28% SLVT cap, so its stages are balanced in the
RTL rather than repaired. The shift phases pass through five multiplexers and
five trees, so group separation and functional skew are both set by the top's
tree.
