Area of the partition by unit
=============================

The area of ``dematch_partition`` was broken down by unit with
``make area-breakdown BREAKDOWN_DIR=/var/cache/firn-breakdown/run`` at commit
``e586214``, with Yosys 0.69+post (git sha1 v0.69). The target runs
``scripts/area_breakdown.tcl``, which reads the partition's RTL as
``flow/synth.tcl`` does and maps it to the same ASAP7 cells with the same
settings (SS corner, flops from the LVT sequential library, ABC in LVT alone at
1000 ps, the flow's dont-use list, ties and buffers). It differs in one point:
the hierarchy is kept. ``read_slang`` elaborates with ``--keep-hierarchy``,
every instance gets its own module (``uniquify``) and constants are carried
across module ports (``opt_hier``). ABC therefore maps each module on its own.
``scripts/area_breakdown.py`` then reads the ``stat -liberty`` report and the
JSON netlist and writes the tables below (``build/breakdown/area_breakdown.txt``
by default).

This synthesis serves the report only, and its netlist is used nowhere in the
flow. The placed counts differ from it: the partition of the last release
build holds 54,407 placed cells, which include clock tree, repair, scan and tap
cells. No comparison was made with the flat netlist of ``flow/synth.tcl``.

Units
-----

Shares are of the whole cell area, 8,342.8 um2, which includes the three SRAM
macros at their Liberty area. Every unit contains the submodules below it,
except that the BIST collars and the macros are counted in rows of their own
and not in their SRAM wrappers. The rest is the logic of the partition's own
module (port registers, reset copies, BIST flags, mark and flag merges).

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Cells
     - Flops
     - Area (um2)
     - Share
   * - ``g_engine[0].u_engine``
     - ``dematch_engine``
     - 9,926
     - 1,490
     - 1,339.3
     - 16.1%
   * - ``g_engine[1].u_engine``
     - ``dematch_engine``
     - 9,926
     - 1,490
     - 1,339.3
     - 16.1%
   * - ``g_engine[2].u_engine``
     - ``dematch_engine``
     - 9,926
     - 1,490
     - 1,339.3
     - 16.1%
   * - ``g_engine[3].u_engine``
     - ``dematch_engine``
     - 9,918
     - 1,490
     - 1,339.0
     - 16.0%
   * - ``g_engine[0..3].u_tail``, each
     - ``dematch_tail``
     - 1,450
     - 194
     - 182.1
     - 2.2%
   * - ``u_write_arbiter``
     - ``dematch_write_arbiter``
     - 6,142
     - 1,234
     - 817.5
     - 9.8%
   * - ``u_result``
     - ``dematch_result``
     - 4,076
     - 679
     - 544.0
     - 6.5%
   * - ``u_scheduler``
     - ``dematch_scheduler``
     - 1,263
     - 282
     - 168.5
     - 2.0%
   * - ``u_blockq.u_collar``
     - ``bist_collar``
     - 186
     - 4
     - 17.9
     - 0.2%
   * - ``u_outq.u_collar``
     - ``bist_collar``
     - 182
     - 4
     - 17.7
     - 0.2%
   * - ``u_table.u_collar``
     - ``bist_collar``
     - 134
     - 4
     - 13.0
     - 0.2%
   * - ``u_blockq``
     - ``sram_blockq``
     - 143
     - 0
     - 12.2
     - 0.1%
   * - ``u_outq``
     - ``sram_outq``
     - 143
     - 0
     - 12.2
     - 0.1%
   * - ``u_table``
     - ``sram_table``
     - 103
     - 0
     - 8.8
     - 0.1%
   * - ``u_blockq.u_macro``
     - ``fakeregfile_128x64``
     - 1
     - 0
     - 275.2
     - 3.3%
   * - ``u_outq.u_macro``
     - ``fakeregfile_64x64``
     - 1
     - 0
     - 229.3
     - 2.7%
   * - ``u_table.u_macro``
     - ``fakeregfile_32x46``
     - 1
     - 0
     - 82.4
     - 1.0%
   * - Rest
     - ``dematch_partition``
     - 384
     - 142
     - 58.6
     - 0.7%
   * - Total
     -
     - 58,255
     - 9,085
     - 8,342.8
     - 100%

Engine stages
-------------

The engine's stages are sections of ``dematch_engine`` and not modules, so
they cannot be read from the hierarchy. Instead the script assigns every cell
of an engine to the registers it feeds. A register belongs to the stage whose
logic writes it: ``s1_*`` to stage 1, ``s2_*`` to stage 2, ``s3_*`` to
stage 3, ``loop_*`` to stage 4, ``label_*`` to the label buffers and the
``mark_*`` and ``tail_*`` registers to the outputs. Some registers are named
after a wire they drive (``hi_carry_high`` holds part of ``s1_hi_carry``,
``push_address`` part of ``s3_region`` and ``s3_count``), and these are listed
with their stage in the script. Submodules (multipliers, adders, Booth encoders,
reciprocal table) go with the registers they feed. Logic that feeds the
module's outputs directly is counted with the outputs, and a cell that feeds
registers of more than one stage is counted as shared.

The split of ``g_engine[0]`` is given below. Engines 1 and 2 split the same,
and engine 3 has 8 cells (0.3 um2) fewer in stage 4.

.. list-table::
   :header-rows: 1

   * - Part of ``g_engine[0].u_engine``
     - Cells
     - Flops
     - Area (um2)
     - Share of the engine
   * - Label buffers
     - 1,564
     - 300
     - 210.9
     - 15.7%
   * - Stage 1
     - 3,453
     - 374
     - 488.4
     - 36.5%
   * - Stage 2
     - 1,911
     - 213
     - 250.7
     - 18.7%
   * - Stage 3
     - 939
     - 235
     - 134.8
     - 10.1%
   * - Stage 4
     - 1,134
     - 277
     - 159.1
     - 11.9%
   * - Outputs
     - 524
     - 91
     - 59.1
     - 4.4%
   * - Shared
     - 401
     - 0
     - 36.2
     - 2.7%

What dominates
--------------

The four engines take 64.2% of the area (5,356.9 um2), the write arbiter 9.8%
and the four tail units together 8.7%. Within an engine, stage 1 is the
largest part because it holds the four carry-save multipliers
(``u_boundary_lo``, ``u_boundary_hi``, ``u_product_lo``, ``u_product_hi``),
which alone have 2,516 cells and 336.0 um2, a quarter of the engine. Most of
the write arbiter is its four word FIFOs (1,346 cells and 181.3 um2 each).
Flops account for 2,649.2 um2, 31.8% of the area. The SRAM macros add 7.0% at
their Liberty area, and the BIST collars and SRAM wrappers together less than
1%.

Not checked
-----------

The figures are those of this synthesis alone. They were not compared with
the flat synthesis of the flow or with the placed netlist, and the stage split
was checked only in that its parts add up to each engine's totals, which the
script verifies for cells, flops and area. The script also checks that the
units add up to the area that Yosys reports for the partition.

Run ``make area-breakdown`` to repeat this. The target is not part of
``make ci`` or ``make signoff``. The parser stops with a message and a
non-zero exit on a line it cannot read; on a copy of ``stat.txt`` cut after
3,000 lines it stopped with ``no area for the top module, the file may be cut
short``.
