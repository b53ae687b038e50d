Firn-DDM interface specification
================================

Firn-DDM is one slice of a probabilistic-shaping distribution dematcher. It
takes hard-decided amplitude labels and sign bits of constant-composition
shaped DP-64QAM from the FEC decoder, 16 amplitudes per cycle of ``clk``
(1.0 GHz), and returns the data bits that the transmit matcher consumed,
followed by the signs, as 64-bit output words. Everything that you can see at
the ports of ``firn_ddm`` and of its hardened partition ``dematch_partition``
is specified here, fully enough to verify the slice from this document and the
reference model in ``model/``.

Top-level ports
---------------

All ports are synchronous to ``clk`` unless the table says otherwise. Bus bit 0
is the least significant bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - high for a data beat, low for a configuration or idle beat
   * - ``in_label``
     - in
     - 32
     - clk
     - 16 amplitude labels, ``in_label[2i+1:2i]`` is amplitude i
   * - ``in_sign``
     - in
     - 16
     - clk
     - 16 sign bits, ``in_sign[i]`` belongs to amplitude i
   * - ``out_valid``
     - out
     - 1
     - clk
     - ``out_data`` holds a record word
   * - ``out_start``
     - out
     - 1
     - clk
     - first word of a record
   * - ``out_misfit``
     - out
     - 1
     - clk
     - the record's block did not fit its profile
   * - ``out_data``
     - out
     - 64
     - clk
     - record word
   * - ``test_clk``
     - in
     - 1
     - 
     - test clock, 500 MHz, asynchronous to ``clk``
   * - ``test_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the shift clock generator, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, selects the shift clocks
   * - ``test_shift``
     - in
     - 1
     - asynchronous
     - runs the shift clock generator, synchronized by two ``test_clk``
       registers
   * - ``scan_in``
     - in
     - 106
     - shift clock of the chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 106
     - shift clock of the chain
     - scan chain outputs
   * - ``bist_start``
     - in
     - 1
     - asynchronous
     - a rising edge starts a memory BIST run
   * - ``bist_done``
     - out
     - 1
     - clk
     - the last BIST run has finished
   * - ``bist_fail``
     - out
     - 1
     - clk
     - the last BIST run found a fault, valid with ``bist_done``

Labels and amplitudes
---------------------

A label value a (0 to 3) stands for the amplitude 2a+1. A beat is one cycle of
the input. A beat with ``in_valid`` high is a data beat. Eight data beats make a
block of 128 amplitudes, taken in beat order and, within a beat, from
amplitude 0 to 15. Data beats need not be consecutive: idle and configuration
beats may stand anywhere between them, also inside a block. Blocks are numbered
from 0 after each reset and after each BIST run.

Profiles and the composition table
----------------------------------

A profile describes a composition: how many times each label occurs in a block
(the counts n0 to n3) and the number k of data bits that the block carries.
The slice holds 32 profiles. Each is a 46-bit composition-table word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - n0, count of label 0
   * - 15:8
     - n1, count of label 1
   * - 23:16
     - n2, count of label 2
   * - 31:24
     - n3, count of label 3
   * - 39:32
     - k, data bits of the block
   * - 45:40
     - reserved, stored in the table as written and never read

A profile is valid when n0 + n1 + n2 + n3 = 128 (summed without overflow) and
k is at most 240. The reference model gives, as ``max_k``, a k up to which the
dematcher is certainly one to one. It comes from a bound on the widest final
interval and can be one below the largest such k. A larger k up to 240 is
accepted and handled as the arithmetic below defines, but such blocks are no
longer unique.

The schedule assigns profiles to blocks. It is a list of up to 32 profile
indices and a length from 1 to 32. A schedule pointer steps once per block,
at the block's last beat, and wraps to 0 at the configured length. If the
pointer stands at or beyond a new, shorter length, the next block still uses
the entry at the pointer, and the pointer then returns to 0. Block n uses
the profile whose index stands at the schedule pointer when its last beat is
accepted. A reset clears the schedule pointer, sets the length to 1 and every
schedule entry to 0.

The composition table is held in SRAM and is not cleared by ``rst_n``. After
power-up its contents are unknown, so you must write every profile that the
schedule names before the first block. After a BIST run every table word is
zero, which is an invalid profile, so you must write the profiles again.

Configuration packets
---------------------

Configuration travels in beats with ``in_valid`` low. A packet is a header beat,
its payload beats and a check beat, all with ``in_valid`` low. Every beat with
``in_valid`` low that is not part of a packet is idle.

.. list-table:: Header beat
   :header-rows: 1

   * - Field
     - Value
   * - ``in_sign``
     - 16'hC35A, the header sync word
   * - ``in_label[3:0]``
     - opcode
   * - ``in_label[7:4]``
     - payload length in beats
   * - ``in_label[12:8]``
     - index
   * - ``in_label[31:13]``
     - zero

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Action
     - Length
     - Payload
   * - 1
     - write profile ``index`` to all four composition tables
     - 2
     - beat 1 ``in_label`` = word[31:0], beat 2 ``in_label[13:0]`` = word[45:32]
   * - 2
     - write schedule entry ``index``
     - 1
     - ``in_label[4:0]`` = profile index
   * - 3
     - set the schedule length
     - 1
     - ``in_label[5:0]`` = length, 1 to 32
   * - 4
     - restart the schedule (clears only the schedule pointer)
     - 0
     - none

Payload bits outside the listed fields, and the index field of opcodes 3 and
4, are ignored. The check beat carries ``in_sign`` = 16'h3CA5 and, on ``in_label``, the
bitwise inverse of the XOR of the ``in_label`` values of the header and payload
beats. Payload beats may carry any ``in_sign``.

A header opens a packet of 1 + ``in_label[7:4]`` + 1 beats, whatever its
opcode and reserved bits. The packet is dropped at its last beat, with no
effect, when its check beat is wrong, its header has an unknown opcode, a
length that differs from the table, nonzero reserved bits, or a schedule
length outside 1 to 32. A data beat inside a packet ends
the packet, which is dropped, and is itself taken as a data beat. A header beat
inside a packet is taken as a payload or check beat of the open packet.

Each packet carries one action. It takes effect in stream order: it applies to
exactly the blocks whose last beat is accepted after the packet's check beat.
In particular, a profile write between two blocks that use the profile changes
only the second, and a packet whose check beat comes right before a block's
last beat applies to that block.

Records
-------

For each block the slice emits one record of ceil((k+128)/64) words, at most
six, on consecutive cycles with ``out_valid`` high. ``out_start`` is high with
the first word. Record bit j is bit j mod 64 of word j div 64:

.. list-table::
   :header-rows: 1

   * - Record bits
     - Content
   * - 0 to k-1
     - the block's data bits, in the order that the matcher consumed them (the
       most significant bit of u first)
   * - k to k+127
     - the block's 128 signs, amplitude 0 of the block first
   * - k+128 and up
     - zero

When the block did not fit its profile (see below), its k data bits are zero
and ``out_misfit`` is high with every word of its record. ``out_start``,
``out_misfit`` and ``out_data`` are zero while ``out_valid`` is low.

Records never overlap, because blocks are at least 8 cycles apart and a record
has at most 6 words.

Latency
-------

The latency is fixed at L = 550 cycles. If the last beat of a block is sampled
at rising edge n of ``clk``, the first word of its record is driven from edge
n + L, so that you sample it at edge n + L + 1. The remaining words follow
on the next edges. The latency does not depend on the profile, the data or the
gaps between beats.

Dematcher arithmetic
--------------------

The dematcher is the arithmetic encoder that the matcher inverts. It runs over
the block's shrinking composition with 16-bit interval precision. The
reference model ``model/firn_model.py`` is the normative definition; this
section states the same arithmetic.

The reciprocal table holds, for N = 1 to 128, Q(N) = ceil(2^23 / N). For the
remaining total N and a cumulative count C (0 <= C <= N), F(C) = floor(C x
Q(N) / 2^7). Then F(0) = 0, F(N) = 2^16 and F rises strictly with C.

The state of a block is the range R (16 bits), the low end ``low`` (an
integer without bound) and the shift count e. The interval is
[low, low + R) x 2^-(15+e). It starts as R = 2^15, low = 0, e = 0, which is
[0, 1). The remaining counts n0 to n3 start at the profile's counts.

For each amplitude with label a, in block order:

1. C_lo = n0 + ... + n(a-1), C_hi = C_lo + n(a), N = n0 + n1 + n2 + n3.
2. If n(a) = 0, the block does not fit (see below).
3. lo = floor(R x F(C_lo) / 2^16), hi = floor(R x F(C_hi) / 2^16).
4. low = low + lo, R = hi - lo, n(a) = n(a) - 1.
5. While R < 2^15: R = 2R, low = 2 low, e = e + 1.

Every label still present gets at least 256 units of R, so step 5 shifts at
most 7 times. After the 128th amplitude, with s = 15 + e - k:

- if s <= 0, u = low x 2^-s;
- otherwise let c = ceil(low / 2^s); if c < 2^k and c x 2^s < low + R, then
  u = c, else u = floor(low / 2^s).

The block's data bits are u as k bits, most significant first. When k is at
most max_k, for every sequence that the matcher produces from a k-bit input,
c lies in the final interval and u is that input. For a larger k, u is the
smallest k-bit input whose point lies in the interval. The second branch covers sequences that fit the
composition but that the matcher never produces (an uncorrectable frame can
swap two labels), where the interval holds no multiple of 2^-k. The rule keeps
u within k bits and never changes a data bit that an earlier part of the
block has settled.

Blocks that do not fit
----------------------

An uncorrectable FEC frame gives wrong labels, so a block can fail to fit its
profile. A block does not fit when its profile is invalid, or when one of its
labels arrives with a remaining count of zero. Such a block produces a record
of the usual length for its k, with all k data bits zero and ``out_misfit``
high. Its signs are carried as usual, and it disturbs no other block's record
or timing. With an invalid profile whose k exceeds 240, the record length uses
the k field as written (at most 6 words).

Resets
------

``rst_n`` is the core reset. It is synchronized to ``clk`` by two register
stages. Let edge a be the first rising edge at which ``rst_n`` is sampled low.
``out_valid`` is driven low from edge a + 3, so that you sample it low from
edge a + 4. Every block in flight, every partial
block and every record not yet emitted is discarded, and the block number, the
partition and schedule pointers, the schedule and the merge's counters are
cleared. ``rst_n`` must stay low for at least 4 edges. A packet whose check beat is
sampled before edge a takes effect, and one whose check beat is sampled at
edge a or later has none.

Let edge r be the first rising edge at which ``rst_n`` is sampled high again.
Beats sampled at edges r and r + 1 are ignored. The first beat that the slice
can accept is sampled at edge r + 2; it may be a data beat or a header beat.
``rst_n`` may go low again at any time after edge r.

``test_rst_n`` resets only the shift clock generator. It has no effect on
traffic, records or latency, in any mode. It is synchronized by two
``test_clk`` stages, so ``test_clk`` must run while it is low. Assert it only
with the ring parked, because a reset during a rotation cuts the pulses in
progress.

No record is emitted for a block that was in flight at a reset, and
``out_valid`` stays low after a reset until the first record of a new block.
The composition tables keep their contents.

Memory BIST
-----------

The memory BIST controller tests all 14 SRAMs with March C- (up w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; up r0) once with a checkerboard background
(bit i of the word at address a is i xor a, taken modulo 2) and then once with
a solid background, so that every SRAM holds zeros at the end of a run.
An up element visits the words of each SRAM in ascending address order from 0
and a down element in descending order from the last word. An element
completes its operations on one word before it moves to the next.
``bist_start`` is asynchronous and synchronized to ``clk``.

1. A rising edge of ``bist_start`` clears ``bist_done`` and ``bist_fail`` and
   starts a run. Let edge b be the first edge at which ``bist_start`` is
   sampled high. ``bist_done`` and ``bist_fail`` are driven low from edge
   b + 2. Beats sampled from edge b + 2 on are ignored, and ``out_valid`` is
   driven low from edge b + 3. A rising edge during a run, or while ``rst_n``
   is low, is ignored. Hold ``bist_start`` low for at least two ``clk``
   cycles before it rises, and high for at least two.
2. The run takes at most 12,000 cycles (5,142 in this design). The data path is held in the same
   state as under ``rst_n`` throughout.
3. At the end, ``bist_done`` rises and ``bist_fail`` shows whether any SRAM
   failed. Let edge d be the edge from which ``bist_done`` is driven high, so
   that you first sample it high at edge d + 1. Beats
   sampled at edges d and d + 1 are ignored, and the first beat that can be
   accepted is sampled at edge d + 2. Block numbers, pointers and the schedule
   start again as after ``rst_n``, and the composition tables hold zeros.

Both outputs hold until the next rising edge of ``bist_start`` or a reset.
``rst_n`` stops a run and drives both outputs low from edge a + 3. Every SRAM word is overwritten
by a run, so you must reload the composition tables afterwards. A run stopped
by ``rst_n`` leaves the SRAM contents undefined, and the tables must be
reloaded in the same way.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the groups
     - ``test_mode``
     - ``scan_en``
     - Use
   * - func
     - clk
     - 0
     - 0
     - traffic
   * - shift
     - shift_clk0 to shift_clk4
     - 1
     - 1
     - scan load and unload
   * - capture
     - clk
     - 1
     - 0
     - at-speed capture
   * - bist
     - clk
     - 0
     - 0
     - memory BIST run

The slice has five scan groups, each with its own clock tree: group 0 is the
top level's registers and group g + 1 is partition ``u_partition{g}``. In shift
mode each group takes its own shift clock, 100 MHz with rising edges 2 ns
apart: group g rises 2g ns after group 0. Every chain lies within one group.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Group
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - 0, top level
   * - ``scan_in[33:10]``, ``scan_out[33:10]``
     - 1, ``u_partition0``
   * - ``scan_in[57:34]``, ``scan_out[57:34]``
     - 2, ``u_partition1``
   * - ``scan_in[81:58]``, ``scan_out[81:58]``
     - 3, ``u_partition2``
   * - ``scan_in[105:82]``, ``scan_out[105:82]``
     - 4, ``u_partition3``

The exact order and length of every chain is in the chain description that the
flow writes with each layout. Scan flops have inverting outputs, so a chain
may invert between scan flops; the chain description gives the polarity.

The shift clocks come from a five-bit ring on ``test_clk``. The ring is parked
with every phase low. Drive a scan load as follows:

1. With ``clk`` low and the ring parked, set ``test_mode`` and then
   ``scan_en`` high, and wait at least 10 ns.
2. Raise ``test_shift``. It is synchronized by two ``test_clk`` stages.
   With the ring parked and ``test_shift`` low for the two edges before,
   group 0 rises at the second rising edge of ``test_clk`` after the one that
   first samples ``test_shift`` high. From then on every five ``test_clk``
   cycles (10 ns) give each group exactly one shift clock pulse, 4 ns high,
   group 0 first.
3. Lower ``test_shift`` to end the shift. The ring finishes the pulses of the
   rotation in progress, so every group gets the same number of pulses, and
   parks. To give every group N pulses, lower ``test_shift`` after the rising
   edge of ``test_clk`` at which group 0 rises for the N-th time and before the
   third rising edge after it. Count 12 ``test_clk`` cycles after lowering
   ``test_shift`` before the next step.
4. Lower ``scan_en`` with ``clk`` low and the ring parked, and wait at least
   10 ns. Apply capture pulses on ``clk``, then return to step 1 for the
   unload.

``scan_en`` and ``test_mode`` select each group's clock in a clock multiplexer
ahead of its tree and reach the SE pin of every scan flop through buffer
trees, so they must change only with ``clk`` low and the ring parked, and the
trees must settle before the next clock. The wait of 10 ns in steps 1 and 4
holds after every change of either pin, also between func and capture, before
the next rising edge of ``clk`` or rise of ``test_shift``. It is twice the
5 ns to which the flow bounds these trees at SS, and the test guide gives the
delay measured on the layout. Changed that way, they give no group a clock edge, so entering and
leaving shift mode with no pulse on ``test_shift`` leaves every register and
SRAM as it was. In test mode every SRAM returns on its read data the word that is present on
its write data in the same cycle, so that logic behind an SRAM is observable
in capture. SRAM writes still take effect in test mode. After any clock edge
in shift or capture mode, ``out_*`` is undefined until the next core reset in
func mode, and records are defined only for blocks whose sign rows and result
reads both fall in func mode. A scan load clocks the SRAMs
with arbitrary enables, so after scan test, as after power-up, the SRAM
contents are unknown. The chains exist only in the netlist: in the RTL
``scan_out`` is tied low, and ``out_*`` and ``bist_*`` are undefined in shift
mode.

Partition ports
---------------

``dematch_partition`` has the ports below. All except ``test_mode`` and
``scan_en``, which are static, are synchronous to its ``clk`` (the core clock
in func, capture and bist, its group's shift clock in shift), and all sit on
the edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - clock of the partition's group
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, held for at least 2 edges
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - the partition's scan chains
   * - ``blk_valid``
     - in
     - 1
     - a block word
   * - ``blk_last``
     - in
     - 1
     - the last of the block's four words
   * - ``blk_data``
     - in
     - 64
     - block word, amplitude i of the word in bits 2i+1:2i
   * - ``blk_profile``
     - in
     - 5
     - the block's profile index, valid with ``blk_last``
   * - ``cfg_valid``
     - in
     - 1
     - a composition-table write
   * - ``cfg_addr``
     - in
     - 5
     - profile index
   * - ``cfg_data``
     - in
     - 46
     - composition-table word
   * - ``res_req``
     - in
     - 1
     - request for the next block's result
   * - ``res_valid``
     - out
     - 1
     - ``res_data`` holds a result word
   * - ``res_data``
     - out
     - 64
     - result word, record bits 64w to 64w+63 of the data bits
   * - ``res_k``
     - out
     - 8
     - the block's k, valid with each result word
   * - ``res_misfit``
     - out
     - 1
     - the block did not fit, valid with each result word
   * - ``bist_mode``
     - in
     - 1
     - the BIST collars own the SRAMs
   * - ``bist_we``, ``bist_re``
     - in
     - 1 each
     - BIST write and read command
   * - ``bist_addr``
     - in
     - 8
     - BIST address
   * - ``bist_data``
     - in
     - 2
     - BIST background: bit 0 polarity, bit 1 checkerboard
   * - ``bist_fail``
     - out
     - 3
     - sticky fail flags: bit 0 block queue, bit 1 composition table, bit 2
       output bit queue

``blk_data`` and ``blk_profile`` are ignored while ``blk_valid`` is low.
Consecutive blocks of one partition arrive at least 32 cycles apart: if the
last words of blocks m and m+1 are sampled at edges t and t', then t' >= t + 32.
Block words and table writes share one ordered path: ``blk_valid`` and
``cfg_valid`` are never high in the same cycle. The partition's block m is the
m-th block (from 0 after reset) whose four words it received, the words in
order. Each block reads its composition-table entry in the cycle in which its
last word is sampled, so it sees every table write sampled before that word. A
table write and a block's table read therefore never meet on one entry in one
cycle.

Partition timing contract
-------------------------

If a block's last word is sampled at edge t, its result is complete by edge
t + 534. The top samples ``res_req`` for that block
at edge t + 536. With ``res_req`` sampled at edge q, ``res_valid`` is high for
the four cycles driven from edges q + 3 to q + 6, with words 0 to 3 of the
block's data bits on ``res_data``. Words at and beyond ceil(k/64) are zero, the
bits above k in the last word are zero, and every word is zero when
``res_misfit`` is high. ``res_data``, ``res_k`` and ``res_misfit`` are zero
while ``res_valid`` is low. Requests come in block order, one per block.

The partition accepts ``blk_*`` and ``cfg_*`` items sampled from the edge after
the first edge at which ``rst_n`` is sampled high. A response in progress when
``rst_n`` falls can continue for up to three cycles, so the top ignores result
words that it did not request since its last reset.

The top drives ``blk_*`` and ``cfg_*`` from registers, and samples ``res_*``
into registers, so every partition port has a full cycle less the budgets in
the plan.

BIST at the partition
---------------------

While ``bist_mode`` is high the collars own all three SRAMs and ignore the
functional ports. One command is sampled at each edge: a write (``bist_we``),
a read (``bist_re``) or nothing. The word written, and the value expected for
a read, has bit i equal to ``bist_data[0]`` xor (``bist_data[1]`` and (i xor
``bist_addr``) taken modulo 2). A command whose address lies beyond an SRAM's
depth (128, 32 or 64 words) is ignored by that SRAM. Each collar compares the
read data with the expected value and sets its fail flag on a mismatch. The
flags are valid from the tenth edge after the last command is sampled at the
partition ports, hold while ``bist_mode`` is high and are cleared while it is
low.
