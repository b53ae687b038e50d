Surviving mutants
=================

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic at each level, and runs the testbench on each. On commit af69f8b, with
the RTL frozen, ``signoff run signoff/firn_ddm.toml --only bench,mutants``
leaves three survivors at the top. The partition's draw in run R7
(``signoff run signoff/dematch_partition.toml --only bench,mutants``) leaves
five others (12, 93, 96, 101 and 104). This record covers all eight.

The sign-off testbench may only drive and watch the top's ports, because the
check ``design`` fails on any reference into ``dut``. Two of the three
survivors at the top change nothing but the SRAM pins and contents, so that
testbench cannot catch them. They are now checked at the SRAM pins by
``make sram-pins``, which binds monitors into the SRAM wrappers of a separate
build and is not part of the sign-off draw. It builds in about 55 s and runs
the ``bist`` and ``profiles`` tests in 3 s. The third survivor changes no
output for any input that the interface allows, as its section argues, and
``make outq-margin`` measures how close its queue writes come to the reads.

None of the five partition survivors can change a port, so no test can catch
them and the testbench is unchanged. Mutant 12 is equivalent within its SRAM
collar. The other four change a carry mark or a label fetch flag only in states
that the partition never reaches after a reset, which a bounded search cannot
show. The sign-off's own proof of each of the five stopped at its limit of 8
time frames without a result. The sections on the partition below give the
argument for each mutant and the proofs that were run for it.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before
     - Caught after
     - Survivors
   * - ``firn_ddm``, all
     - 28 of 30
     - 28 of 30
     - 12, 15 (caught by ``make sram-pins``)
   * - ``firn_ddm``, control
     - 19 of 20, 1 proved equivalent
     - 19 of 20, 1 proved equivalent
     - 99
   * - ``dematch_partition``, all
     - 29 of 30, 3 proved equivalent
     - 29 of 30, 3 proved equivalent
     - 12 (proved equivalent below)
   * - ``dematch_partition``, control
     - 16 of 20
     - 16 of 20
     - 93, 96, 101, 104 (proved unreachable below)

Top mutant 12, BIST address bit 0 inverted
------------------------------------------

The mutant inverts bit 0 of ``bist_addr_q`` in ``rtl/top/firn_ddm.sv``, the
register that carries the BIST address to all 14 collars. A collar forms both
the SRAM address and the checkerboard word from that address, so every SRAM
still receives the same address and data pairs, only in the order 1, 0, 3, 2
and so on. Every read still matches, ``bist_fail`` and ``bist_done`` keep their
timing, and the run still leaves zeros in every SRAM, so no port of the top
changes.

``doc/interface.rst`` now states the address order within a March element.
``sram_bist_order`` in ``tb/sram_pin_checks.sv`` follows each BIST run at the
macro pins of every SRAM and compares every access (20 per word) with the
operation, address and written word that March C- gives. The ``bist`` test
passes on the RTL. On a copy of the RTL with the bit inverted
(``make sram-pins-demo``) every SRAM fails from its first access::

    [723000] firn_ddm_tb.dut.u_partition0.u_table.u_bist_order: access 0 writes 155555555555 at 1, expected 2aaaaaaaaaaa at 0
    SRAM ORDER FAIL firn_ddm_tb.dut.u_sign_delay.u_sign0.u_bist_order: 1 runs, 5120 accesses, 5120 errors

Top mutant 15, reserved table bit stuck at 1
--------------------------------------------

The mutant holds bit 12 of ``payload1_q`` in ``rtl/top/config_parser.sv`` at 1.
That register carries bits 45:32 of a profile write, so bit 44 of every table
word written afterwards is 1. Bit 44 is reserved, and the scheduler reads only
bits 39:0 of a table word, so the change reaches the composition table
contents and no port.

``doc/interface.rst`` now states that the reserved bits are stored as written.
The testbench keeps a list of the profile writes that its packets make, and
``sram_table_contents`` compares every write at the pins of the four
composition tables with it, and every entry at the end of the test with the
testbench's copy of the table. The ``profiles`` test makes 112 writes, 19 of
them with reserved bits set. On a copy of the RTL with the bit held at 1, the
``bist`` test fails from the first write::

    [21000] firn_ddm_tb.dut.u_partition0.u_table.u_table_contents: write 0 of 10f0161c242a at 0, expected 00f0161c242a at 0
    TABLE CONTENTS FAIL firn_ddm_tb.dut.u_partition0.u_table.u_table_contents: 16 writes, 32 entries at the end, 24 errors

Both demonstrations change the register's input rather than its output, as
the mutant does. The register's output is the same once it has taken its
first value.

Top mutant 99, write arbiter boost on the wrong engine
------------------------------------------------------

The mutant inverts ``tail_start[2]`` where the write arbiter of
``u_partition1`` picks ``boost_engine``. When the tail of engine 0 or 1
starts, engine 2 is boosted instead, and when the tail of engine 2 follows one
of engine 3, engine 3 stays boosted. The boost count still comes from the
engine whose tail started. The arbiter still grants a word in every cycle in
which a FIFO holds one and no tail writes, so the change only reorders queue
writes among engines, and each engine's words keep their order.

A reorder shows at the ports only if a block's last engine word reaches the
output queue after the result read of its region. The bound below holds for
every arbiter that grants in each cycle in which a FIFO holds a word and no
tail writes, so it covers the RTL, the mutant and an arbiter without boost
alike. Let the block's tail start in cycle T. The bound rests on three
premises:

- A step shifts at most 7 bits, so a second word of one context needs 65 more
  bits, 10 steps, and the words of a context are at least 36 cycles apart.
- The step of amplitude 127 has one label left and shifts nothing, so the
  block's last engine word is pushed in cycle T - 5 or earlier (amplitude 126).
- The result read of word w starts in cycle T + 17 - d + w, where d (0 to 3)
  is the number of cycles that the block waited for its context's phase.

Take the busy stretch of the write port that ends with the grant of the last
word in cycle G and starts in cycle S, so that every FIFO was empty in cycle
S - 1. Every word granted in it was pushed from S - 1 on. If the stretch is
shorter than 36 cycles, the 12 contexts of the other engines push at most 12
words in it. The block's own engine can have at most 3 words ahead of the
last one, pushed in separate cycles before it, because its FIFO keeps order.
The block's own tail holds the port for at most 3 cycles (words 1 to 3 when
the last engine word is word 0), and the tail before it ends before T - 22.
With the last word pushed in cycle p <= T - 5, this gives
G - S <= 3 + 12 + min(3, p - S + 1), so G <= p + 16 <= T + 11. The write
enable follows in T + 12 at the latest and the read of word 0 comes in T + 14
at the earliest. The queue macro returns the old word when a write and a read
meet at one edge, so a word misses its read only at a margin of 0 cycles or
less, and the margin is at least 2. Words 1 and 2 are read later and leave the
tail fewer words to write, so their margin is larger.

A busy stretch of n >= 36 cycles fails the same count. From 36 to 63 cycles
the tails hold the port for at most 7 of them, and only the contexts of the
first n - 36 phases can push twice, so the port owes at least n - 7 grants
while at most 15 + 4 min(4, n - 36) words arrive. From 64 to 71 cycles a third
tail still leaves n - 11 > 31 grants. Over longer stretches the 16 contexts
push at most 16 words in every 36 cycles, in which the port grants at least
28.

By the same counts a FIFO never overflows. Five pushes into one FIFO span at
least 36 cycles, and a waiting FIFO is granted after at most 3 round-robin
grants to other FIFOs, 10 boost grants and 8 tail cycles. Each queue address
is written once per block and the blocks of a region start at least 509
cycles apart, so a reorder never changes which word a read returns. No input
that the interface specification allows can make the mutant change a port, so
no test can catch it, and it stays a survivor of the draw. This is an argument
and not a formal proof. The probe below checks the three premises in every
run.

The vector set ``deadline.hex`` comes as close to the bound as the engines
allow. Every block completes exactly one engine word, at an amplitude that its
labels choose, and its tail writes the other three. The other 15 contexts of a
partition push their words in the 40 cycles around the tail start of a block
whose word enters its FIFO five cycles before that tail starts. The push
cycles were found with a cycle model of the write arbiter
(``model/deadline_search.py``), one pattern for the mutant and one for an
arbiter without boost, and the simulation reproduces the model's margins. In
the model searches, the bound of 2 was reached only with the 15th block after
the last block completing its word at amplitude 9 or earlier, and no such
block was found. Taking the most informative label at each step gives at most
59 written bits in the 10 steps up to amplitude 9, over every composition
whose three rarer counts are 1 to 13. With every word at amplitude 10 or
later, the best push cycles found give a margin of 3 for the mutant and 4
without boost.

``make outq-margin`` (``tb/outq_margin.sh``) builds one copy of the RTL in
which ``u_partition1`` has mutant 99 and ``u_partition2`` an arbiter without
boost, binds ``outq_margin`` from ``tb/outq_margin.sv`` into every partition
and runs the bench's 12 runs and the deadline set. The probe follows every
engine word from its push to the read of its block, reports the smallest
number of cycles between the write enable and the read, and fails on a late
word or a broken premise. Every run passes in every partition, and the check
took 59 s, 44 s of it to build::

    outq margin: smallest write to read margin in cycles, bench runs and deadline set
      u_partition0 RTL: 14, 11
      u_partition1 mutant 99: 10, 3
      u_partition2 no boost: 10, 4
      u_partition3 RTL: 14, 11

The measured premises are a push spacing of at least 68 cycles, a last push at
least 5 cycles before the tail start (reached) and a read 14 to 17 cycles after
it. The table gives the smallest margins in cycles. The jittered runs come from
an earlier debug build with probes that is not in the repository. They sent a
set in order at full rate with idle beats before some of the blocks: 1 to 4
beats before 5% to 30% of the blocks for ``port.hex``, and up to 12 beats
before up to half of the blocks for ``port.hex``, ``boost.hex``,
``workload.hex``, ``clear.hex``, ``carry.hex`` and ``outq_worst.hex``.

.. list-table::
   :header-rows: 1

   * - Arbiter
     - 12 bench runs
     - 75 jittered runs of ``port.hex``
     - 750 jittered runs of six sets
     - ``deadline.hex``
     - Bound
   * - RTL
     - 14
     - 12
     - not run
     - 11
     - 2
   * - mutant 99 (``u_partition1``)
     - 10
     - 7
     - 7
     - 3
     - 2
   * - no boost at all
     - 10
     - 7
     - not run
     - 4
     - 2

The boost is therefore margin for the queue deadline. It keeps 11 cycles where
the mutant keeps 3, and it decides no deadline that a legal input can reach.
The model search assumes full rate, at which every block of a partition is as
far along as the interface allows, and it was not run with idle beats.

``make outq-margin-demo`` shows the check and the set failing. It gives
``u_partition3`` an arbiter without boost that also holds its grants for four
cycles after every tail write. On the deadline set a word of that partition is
written one cycle after its read, and both the bench and the probe fail::

    [1765] MISMATCH block 147 (vector 147) word 0: got valid 1 start 1 misfit 0 data bde996d2c4c01b22, expected 1 1 0 597ff44e0f3f22a6
    OUTQ MARGIN FAIL firn_ddm_tb.dut.u_partition3.u_outq_margin: 176 engine words, 1 late, write to read min -1 cycles, ...

A separate build with the held arbiter in all four partitions, which is not
kept as a target, passes ``+test=workload`` and ``+test=restart +also=port``
with a smallest margin of 6 cycles, so of these sets only the deadline set
sees a loss of four cycles. The deadline set is not among the sign-off
bench's runs.

Partition proofs
----------------

The scheduler hands the partition's block m (counted from reset) to engine
m mod 4, context (m div 4) mod 4 and result region m mod 16, because
``slot``, ``engine_pointer`` and ``context_pointer`` are reset together and
advance with every block. Region r therefore always belongs to engine r mod 4,
to its context r div 4 and to tail unit r mod 4. An engine steps context c in
the cycles in which ``phase`` is c, so its marks for region r leave in the
cycles with ``phase`` equal to r div 4. These two facts decide four of the five
survivors.

The properties below were proved with SBY 0.68 and ``abc pdr`` on
``dematch_partition``, from a copy of the RTL in a build folder with the
properties added as assertions. The properties, the wrapper and the scripts
are kept in ``formal/mutants``. The partition's inputs are free apart from two
rules of ``doc/interface.rst``: ``rst_n`` is low for the first two edges, and
the last words of two blocks are sampled at least 32 cycles apart. The three
register file macros are cut out, so their read data are free, and the engines'
``complete``, ``s3_mark_set`` and ``s3_misfit`` are free as well. Cutting a
signal only adds behavior, so a property that holds on the cut design holds on
the partition. Every property is checked from the first reset onward, in all
four engines.

You can rerun every proof below, its negative controls and the check of
mutant 12 with ``make mutant-proofs``, which calls
``formal/mutants/run.sh build/formal/mutants`` (another build folder can be
given as the argument). The script copies ``rtl/`` into the build folder and
includes the properties at the end of ``dematch_engine``, ``dematch_partition``
and ``dematch_scheduler`` in the copy. It exits with an error unless every
proof passes and every negative control fails, and a task that errors, times
out after 600 s or ends undecided counts as a failure. On the RTL of commit
7172c7a, with SBY 0.68 and Yosys 0.69, the whole run took 57 s with four tasks
at a time. The script proves tail unit 1, like tail unit 3, after ABC's
``scorr`` and ``dc2``, because ``abc pdr`` alone took between 11 s and 198 s
on the same model from one run to the next.

.. list-table::
   :header-rows: 1

   * - Property
     - For
     - Result
   * - an engine's and a tail unit's marks carry regions r with r mod 4 equal
       to the engine's index
     - 96, 101, 104
     - proved, 25 s
   * - an engine's marks carry a region whose bits 3:2 equal ``phase``
     - 96
     - proved, 16 to 21 s for each engine
   * - stage 3 of an engine holds a region whose bits 3:2 equal ``phase`` + 1
       when ``s3_r_valid`` is high
     - 96
     - proved, 20 s
   * - a tail unit's marks carry a region whose bits 3:2 differ from
       ``phase``, with ``last_step`` also free and the stage 3 property assumed
     - 96
     - proved, 7 to 15 s for each tail unit, for tail unit 3 only after ABC's
       ``scorr`` and ``dc2``
   * - the mutant's copy of ``label_in_flight[0]`` equals the RTL's xor
       ``phase[0]``, and equals it outright while the fetch token is at
       context 0, and the token's one-hot copy follows ``token_context``,
       which equals ``phase``
     - 93
     - proved, 8 s

Each property was also seen to fail on a wrong claim. A bounded check
(``smtbmc``, 40 steps) finds a counterexample at step 16 with the region bits
expected as the engine's index plus 1, at step 5 with the fetch flags compared
at the token of context 1, and at step 19 with the tail marks claimed never to
carry ``phase`` + 1.

Partition mutant 12, BIST range check of the output queue
---------------------------------------------------------

The mutant inverts bit 4 of ``bist_addr`` in ``{1'b0, bist_addr} < 9'(DEPTH)``
of the output queue's collar (``u_outq.u_collar.in_range``). The output queue
has a depth of 64, so the compare holds exactly when bits 7:6 of the address
are zero, and bit 4 never decides it. All 256 addresses give the same
``in_range`` with and without the mutant. Yosys (``equiv_make``,
``equiv_simple``, ``equiv_induct``) proves the collar with a depth of 64 equal
to a copy with the bit inverted::

    Found 215 $equiv cells in equiv:
      Of those cells 215 are proven and 0 are unproven.
      Equivalence successfully proven!

The same check with bit 6 inverted leaves ``in_range`` unproven. Nothing that
the BIST commands reach at the output queue changes, so the mutant is
equivalent.

Partition mutants 101 and 104, marks of another engine's region
---------------------------------------------------------------

The result unit forms the set and clear of each region's three word marks from
five sources in turn, engines 0 to 3 and then the merged tail units. Mutant 101
inverts the set of region 12 word 1 that source 3 (engine 3) gives when it
marks region 12. Mutant 104 holds at 0 the region compare of source 0
(engine 0) for region 11 word 1. Region 12 belongs to engine 0 and region 11 to
engine 3, so both changes act only when an engine marks a region of another
engine. The first property shows that this never happens, so both mutants leave
every register as it is in the RTL.

Partition mutant 96, an engine mark lost to a tail mark
-------------------------------------------------------

The mutant holds at 0, for region 4 word 2, the set that the engines have given
when the tail source marks region 4 without setting word 2. It changes
something only if engine 0 sets that mark in the cycle in which tail unit 0
marks region 4.

Region 4 is context 1 of engine 0, so engine 0 marks it only in cycles with
``phase`` 1. A tail unit marks its region three cycles after the tail start,
and the tail start comes in the phase of the block's context. Even if another
block of the engine ended in the next two cycles, the tail unit would mark with
that block's region, whose phase was one or two cycles later. A tail mark
therefore never leaves in its region's own phase, and tail unit 0 marks
region 4 only in cycles with ``phase`` 0, 2 or 3. The second to fourth
properties state this for every engine and tail unit, and the first shows that
no other engine or tail unit marks region 4.

Partition mutant 93, label fetch flag of engine 2
-------------------------------------------------

The mutant inverts the next value of ``label_in_flight[0]`` in engine 2
whenever reset is low, so the flag of context 0 toggles in every cycle in which
it would hold. The label fetch token visits one context per cycle, in step with
``phase``, so the request of context 0 is looked at only in cycles with
``phase`` 0. From reset, the mutant's flag equals the RTL's flag xor bit 0 of
``phase``. A start of context 0 comes at phase 0, a grant at phase 0 and its
return at phase 2, and each keeps the relation. At phase 0 the two flags are
equal, so every grant, and every label word fetched, is the same as in the RTL.
The last property proves this on a copy of the mutant's register added beside
the RTL's.

Sign-off run
------------

The testbench was not changed, so the draw stays as it was. On commit 7172c7a,
``signoff run signoff/dematch_partition.toml --only bench,mutants -j 4``
drew the same mutants as R7 with the same verdicts, in 3 min 38 s::

    PASS  bench        12 of 12 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 215 s

That is 29 of 30 caught over all modules (3 proved equivalent by the sign-off
and replaced) and 16 of 20 in control logic, against bars of 26 and 14. The
five survivors are the ones above. They stay survivors of the draw, and the
proofs above show that none of them can change a port.
