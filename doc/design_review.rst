Design review
=============

The plan of Firn-DDM was reviewed before design work by working concrete
cases through it: ordinary traffic, limits, errors and mode changes, and the
area, timing and power budgets. A second reading of the plan added cases on
the engine arithmetic, the shift clock ring and BIST. Every finding below
that held was fixed in the plan and in the specification (``interface.rst``),
and no requirement was eased. The last column names the test or run that
covers the case. The status table at the end says where each check runs.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 9 30 27 30

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The sign delay's beat markers sit in SRAM rows that no reset clears.
       After a short ``rst_n`` pulse in mid-traffic about 135 stale rows come
       out and the merge emits records of discarded blocks, so its block count
       slips against the dealer's. At power-up the rows are unknown and
       ``out_valid`` is X for about 540 cycles.
     - A flop counter, cleared by the data path reset, masks the delayed
       markers until a full delay of rows has been written since the reset.
     - Bench run ``test=reset_core`` (reset in mid-traffic, beat in the first
       cycles after it). Gate simulation from all-ones and random starts
       (sign-off ``gatesim``). Four-state Icarus run after reset. Bench run
       ``test=bist`` (traffic after a BIST run).
   * - R2
     - serious
     - With four engines a context is busy for exactly its 512-cycle slot, but
       the final ceiling and last words took up to 16 further cycles in the
       turns of the context's next block, which corrupts that block or moves
       the fixed latency.
     - At the 128th amplitude the block's end state moves to a tail unit of
       the engine, which finishes the block while the context starts the
       next one.
     - Bench run ``test=workload`` (full rate, more than 40 blocks per
       context, records checked bit for bit). RTL assertion that a context
       never holds two blocks.
   * - R3
     - serious
     - A packet that writes many table entries lands its writes over 32
       cycles after its check beat, so a block whose last beat follows the
       packet reads a mix of old and new entries, or waits and misses L.
     - One action per packet. Table writes and block words share one ordered
       path, one item per cycle, and a block reads its entry in the cycle in
       which its last word arrives.
     - Bench run ``test=profiles`` (a profile rewritten between two blocks
       that use it, check beats right before and right after a last beat).
   * - R4
     - serious
     - One counter served both dealing and the schedule, so a schedule
       restart after every second block sent all blocks to partitions 0 and 1
       at about 19-cycle spacing and overran contexts and queue regions.
     - A partition pointer that only the data path reset clears, and a
       separate schedule pointer that a restart clears.
     - Bench run ``test=restart`` (restarts after every second block at full
       rate). RTL assertion that the merge's partition matches the dealer's.
   * - R5
     - serious
     - Switching between shift and capture on ``scan_en`` while shift phases
       are high (two are always high in a rotation) gives extra or runt
       edges, so two groups shift once more than the others.
     - The ring runs on its own signal ``test_shift``, finishes the rotation
       in progress and parks with every phase low before ``scan_en`` may
       change (see S2).
     - Ring check ``tests/shift_ring.sh`` in CI. Scan shift simulation that
       shifts, captures and shifts again through every chain.
   * - R6
     - serious
     - A one-hot ring gives 2 ns pulses, and 4 ns pulses made by combining two
       ring bits can glitch when one bit falls as the next rises.
     - A five-bit ring in which each phase is one register bit, with the
       generated clock defined on a buffer after the bit.
     - Ring check ``tests/shift_ring.sh`` in CI. Shift-mode SDC read by sign-off
       ``sdc`` and ``clocks``. Scan shift simulation.
   * - R7
     - serious
     - A bay at the east end for the sign SRAMs put the east partitions 25 um
       from the die edge, beyond the 10 um channel limit, and the SRAMs outside
       the spine.
     - Both sign SRAMs lie end to end in the east half of a 30 um spine,
       turned R90. The die is about 1.2:1.
     - Floorplan check in CI (channels, spine, macro orientation), and the
       pin-access and power-connection run on the trial floorplan, which
       turned the SRAMs back (F1).
   * - R8
     - serious
     - A wrong label makes a remaining count zero, so R becomes 0,
       normalization never ends and the engine writes about 24 words over
       other blocks' regions. An all-zero table word (after BIST) does the
       same on the first amplitude.
     - The engine detects a zero remaining count or an invalid profile, stops
       the block's arithmetic and never writes outside its region. The record
       carries zero data bits and ``out_misfit`` (see S1).
     - Bench run ``test=misfit`` (label errors, invalid profiles, exact
       neighbours). RTL assertion against writes outside the region.
   * - R9
     - serious
     - At about 1.6 W/mm2 one feed point per bump gave about 2.8% drop in the
       top against a 1.8% share, and the split gave the partition too much.
     - The split is 0.4% in a partition and 2.0% in the top at workload
       power. Bumps on a 50 um grid, VDD and VSS alternating, fed over each
       pad's footprint on a dense M8 and M9 mesh lined up with the
       partitions' pins.
     - Sign-off ``ir`` at both levels. Shift-mode IR run of the project.

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 9 30 27 30

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Block m+16 of a partition fails to fit at its first label. Its engine
       stopped the arithmetic but still wrote its words at once, from about
       T(m)+522, into the region that block m shares, before the merge reads
       block m at T(m)+538. The ten-amplitude margin holds only for blocks
       that keep encoding.
     - A block that does not fit keeps its 128 turns and writes no further
       word. The result port returns zero words and ``res_misfit`` for its
       region, so no write is needed to define its record.
     - Bench run ``test=misfit`` with a misfit at the first label at full
       rate, and ``test=outq_worst``. RTL assertion that no region is written
       between the read of one block and the start of the next.
   * - S2
     - serious
     - The ring ran while synchronized ``scan_en`` was high, so it could only
       park after ``scan_en`` had fallen and the muxes had switched. A fall
       5 ns into a rotation cuts the pulses of groups 1 and 2, and later
       falls cut groups 3 and 4, possibly to a runt.
     - ``test_shift`` runs the ring. It decides at the rotation boundary
       whether to start another rotation, completes every pulse and parks.
       ``scan_en`` changes only afterwards.
     - Ring check ``tests/shift_ring.sh`` in CI (equal edge counts, 4 ns
       pulses, a stop never cuts a pulse). Scan shift simulation.
   * - S3
     - serious
     - The plan gave no starting range, and the full interval does not fit a
       16-bit R. With R = 65535 a block of k = 200 whose data begins with 16
       ones lies in no subinterval, about once in 65,536 blocks.
     - The dematcher and matcher start with R = 2^15 standing for 1.0,
       low = 0, e = 0. The hardware discards the leading integer bit.
     - Model self-test (round trip at u = 0 and u = 2^k-1 on every profile).
       Vector set ``edge`` in the bench.
   * - S4
     - serious
     - Loading 11000 raises groups 0 and 1 on the same edge, and group 0 gets
       a 2 ns pulse and one extra edge at every start of shift.
     - The ring starts from 00000 by shifting in two ones on successive
       edges, then rotates, and stops by shifting in zeros at a rotation
       boundary.
     - Ring check ``tests/shift_ring.sh`` in CI, measured from the first
       pulse. Scan shift simulation.
   * - S5
     - serious
     - BIST run after block 0 was dealt overwrote the queues and sign rows
       while the pointers and merge counters kept their values, so every
       later record took its data from the wrong partition.
     - Input beats are ignored during BIST, and its end applies the same data
       path reset as ``rst_n``. The specification says that the composition
       tables hold zeros afterwards and must be reloaded.
     - Bench run ``test=bist`` (traffic before, during and after the run).
   * - S6
     - serious
     - For a sequence that fits the composition but that the matcher never
       produces, the final interval can hold no multiple of 2^-k. The ceiling
       then needs a carry into a word already written, or equals 2^k.
     - When the interval holds no multiple of 2^-k, or the ceiling reaches
       2^k, the block's bits are floor(L x 2^k), which never changes a
       settled bit.
     - Model cross-check of the hardware scheme. Vector set ``misfit``
       (swapped labels) in the bench.

Finding of the trial floorplan
------------------------------

The plan asked for pin access and the power connection of the turned sign
SRAMs to be shown on the trial floorplan. That run changed the plan, and the
change was put through the same kind of review.

.. list-table::
   :header-rows: 1
   :widths: 4 9 30 27 30

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - Turned R90, no signal pin of a sign SRAM has a router access point.
       Each pin is a 24 nm M4 square inside the macro's full M4 obstruction,
       and M4 is horizontal and rectangle-only, so the only way out of the
       pin edge runs across the M4 tracks. All 139 pins of an SRAM are
       reached in R0, R180, MX and MY, and none in any turned orientation.
     - The sign SRAMs stand unturned in the east half of a spine of about
       45 um, the alternative that the plan named. The die grows to about
       328 x 284 um and stays wider than tall. Channels and partition
       placement are unchanged.
     - ``make sign-access`` (every pin of both SRAMs tested on its own, and
       the supply vias counted), and the floorplan check in CI holding the
       spine height and the orientation. Record ``runs/sign_sram_access.rst``.
   * - F2
     - serious
     - Standing in the east half of the spine, the sign SRAMs cover x 174 to
       210 um, which is the span of the east partitions' ``blk_*`` pins. The
       SRAMs fill the spine's height, so some 280 nets reach those pins only
       over them, and global routing overflowed on 9,821 edges there. In the
       middle of the spine they cut the spine's west-east traffic instead
       (4,003 edges after five iterations).
     - The sign SRAMs stand at the spine's east end in front of the east
       partitions' pin-free span (x 275 to 311 um), turned R0 so that their
       pins face west to the merge. Global routing has no overflow.
     - The floorplan check holds the orientation and pin side. Record
       ``runs/top_route.rst`` (runs T5 and T6).

Findings that did not hold
--------------------------

The final ceiling reaches only outstanding bits for every sequence that the
matcher produces. The partition area, the pin counts, the SRAM bandwidth, the
input and output budgets and the engine loop's stage delays at the slow
corner were recomputed and fit the plan.

Status of the named checks
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Status
   * - Bench runs and RTL assertions
     - in CI through the sign-off's ``bench`` check
   * - Ring check
     - ``tests/shift_ring.sh`` in CI, with two broken rings that it rejects
   * - Model self-test
     - ``model/test_model.py``
   * - Floorplan check
     - ``scripts/`` in CI
   * - Scan shift simulation, four-state Icarus run
     - ``make scan-shift`` and ``make reset-check``, with failing
       demonstrations; pass on both routed levels (runs R6 and T9) and the RTL
   * - Flat timing, skew, group separation, utilization, SLVT share,
       shift-mode IR run
     - ``make checks`` (``scripts/checks``, ``doc/checks.rst``), with failing
       demonstrations; pass on both routed levels (runs R6 and T9)
   * - Sign-off ``gatesim``, ``ir``, ``sdc``, ``clocks``
     - pass at both levels (runs R6 and T9)
