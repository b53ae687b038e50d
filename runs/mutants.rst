Surviving mutants
=================

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic at each level, and runs the testbench on each. On commit af69f8b, with
the RTL frozen, ``signoff run signoff/firn_ddm.toml --only bench,mutants``
leaves three survivors at the top. This record covers those three. The
partition's own draw leaves five others (12, 93, 96, 101 and 104), which are
not covered here.

The sign-off testbench may only drive and watch the top's ports, because the
check ``design`` fails on any reference into ``dut``. Two of the three
survivors change nothing but the SRAM pins and contents, so that testbench
cannot catch them. They are now checked at the SRAM pins by ``make sram-pins``,
which binds monitors into the SRAM wrappers of a separate build and is not
part of the sign-off draw. It builds in about 55 s and runs the ``bist`` and
``profiles`` tests in 3 s. The third survivor changes no output for any input
that the vector sets can form.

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
     - 12
   * - ``dematch_partition``, control
     - 16 of 20
     - 16 of 20
     - 93, 96, 101, 104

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
output queue after the result read of its region, which starts 14 to 17 cycles
after the block's tail starts. The engines of a partition complete at most 16
words in 32 cycles (a context at most one every eight turns), and the port
writes one word per cycle. Even the port set, in which every context of a
partition completes a word in the same turn, leaves only 7 words in the four
FIFOs when the tail starts. The table gives the smallest number of cycles
between the write of an engine word and the read of that word, from
simulations with probes in a debug build that is not in the repository. The
jittered runs send a set in order at full rate with idle beats before some of
the blocks: 1 to 4 beats before 5% to 30% of the blocks for ``port.hex``, and
up to 12 beats before up to half of the blocks for ``port.hex``,
``boost.hex``, ``workload.hex``, ``clear.hex``, ``carry.hex`` and
``outq_worst.hex``.

.. list-table::
   :header-rows: 1

   * - Arbiter
     - 12 testbench runs
     - 75 jittered runs of ``port.hex``
     - 750 jittered runs of six sets
   * - RTL
     - 14
     - 12
     - not run
   * - mutant 99 (``u_partition1``)
     - 10
     - 7
     - 7
   * - no boost at all
     - 10
     - 7
     - not run

Every run passes with the boost removed altogether, so the boost is margin
for the queue deadline and decides no deadline that the vector sets can reach.
A miss would need, in one partition, a block whose last engine word completes
in the final turn behind another word of its engine and leaves three words to
its tail, at least three words in engine 2's FIFO, engines 1 and 3 busy for
two rounds, and the earliest read. No vector set has such a block, and one can
only be made with new vectors from ``model/gen_vectors.py``. This is a
measurement and not a proof, so the mutant stays a survivor of the draw.
