Release build of 1.2 (R12, T21)
===============================

R12 and T21 are one ``make -j2 signoff`` from an empty build folder in a
fresh clone beside the working folder, so that sign-off compared the lock.
The clone was made at commit af781d6 and started at 19:55 with
``THREADS=8`` for the flow and 6 threads for each sign-off. At 21:02, while
the partition's ECO ran, the clone was fast-forwarded to commit a37fdc7,
which changes only the top's floorplan script and the flat timing script.
Neither is an input of a partition stage, and the top's floorplan stamp was
taken at 21:14 with a37fdc7's script. Both sign-offs passed, and at 22:21
the run ended with its flat timing sessions stopped on
``no pin u_sign_delay.phase_q[0 in the flat netlist``: the pattern for a
braced reference pin ended at the first bracket inside the name. Commit
8872606 fixes that pattern and changes nothing else. The clone was
fast-forwarded to it and ``make -j2 signoff`` run again. Its stamps left the
flows and both sign-offs as they were, and the project's checks ran again
and all passed by 22:36. Every result of the run is therefore 8872606's.
Figures are sign-off's unless a line names a project script. Timing through
an SRAM and every power and IR figure rest on typical-only SRAM views and
are estimates.

.. code-block:: text

   SIGNOFF PASS dematch_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS firn_ddm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ECO: taking off 1 hold pads: hold4654
   u_partition3/scan_in[22]                0.288000    0.282536    0.005464 (MET)

What changed
------------

The four margin items of release 1.2 went into the flow as follows.

- Slew. Both levels' SDCs set ``set_max_transition 288``, 10% inside the
  library's 320 ps, so the route stage's repair (20% margin) and the ECO
  aim at 288 ps. The top's floorplan also puts a ``BUFx4f`` between each
  partition's ``scan_out`` pin and its port. The timing-driven global
  placement keeps its repair's changes (1,559 buffers removed and 874
  inserted in T21), and that repair replaced 50 of those 96 buffers with
  its own.
  The ECO then found 11, 5 and 0 nets over 288 ps in its three passes.
- Clock entry. The clock stage moves the four partitions' group
  multiplexers to the middle of the four ``clk`` pins and starts every
  branch there.
- Hold padding. The first ECO pass takes off any flow hold pad on an
  ``in_*`` path that every endpoint behind it can spare at SS, TT and FF,
  each corner timed in a session of its own on extracted wires, keeping
  14 ps (the 8 ps margin and 6 ps for the rewired nets).
- Flat reference. The flat sessions read sign-off's reference pin for every
  clock from its ``effective.sdc`` of the same mode and corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 and T18 (commit e586214)
     - R12 and T21 (commit 8872606)
   * - Partition power, IR drop VDD / VSS (limit 0.4%)
     - 51.10 mW, 0.336%
     - 51.03 mW, 0.333 / 0.336%
   * - Top power, IR drop VDD / VSS (limit 2.0%)
     - 220.56 mW, 1.535 / 1.587%
     - 220.33 mW, 1.539 / 1.590%
   * - Slice drop at full load, and at 1.25 times it (limit 3%)
     - 1.92%, 2.40%
     - 1.92%, 2.41% (VSS)
   * - Setup SS, partition and top
     - +130.3 ps, +32.0 ps
     - +113.8 ps, +60.4 ps
   * - Hold FF, partition and top
     - +8.1 ps, +8.1 ps
     - +8.0 ps, +8.1 ps
   * - Clock-pin slew at TT, top (limit 60 ps)
     - 45.6 ps
     - 27.3 ps
   * - Worst pin slew at SS, top
     - 319.7 ps, ``scan_out[25]``
     - 282.5 ps, ``u_partition3/scan_in[22]``: 5.5 ps inside 288 ps and
       37.5 ps (11.7%) inside 320 ps
   * - Worst pin slew at SS, partition
     - not read
     - 236.1 ps at an internal pin
   * - ``clk`` at the four partitions' pins, SS (T21, extracted)
     - 
     - 164.3 to 175.9 ps, spread 11.6 ps
   * - ``clk`` at the four partitions' pins, FF (T21, extracted)
     - 
     - 101.3 to 111.0 ps, spread 9.7 ps
   * - ``in_label[0]`` to ``label[0]_reg``, hold at FF
     - six pads, +40.4 ps
     - five pads, +16.3 ps
   * - Slice skew SS, FF (own script, limit 100 ps)
     - 69.8 ps, 50.3 ps
     - 81.9 ps, 57.9 ps
   * - Partition ``clk`` trees' start, earliest to latest copy, SS (own script)
     - 27.7 ps
     - 12.4 ps (``u_partition3`` 346.0 ps, ``u_partition2`` 358.4 ps)
   * - The same at FF (own script)
     - 
     - 10.2 ps (213.9 to 224.1 ps)
   * - Group separation SS, FF (own script, limit 1.6 ns)
     - 1,838.0 ps, 1,901.4 ps
     - 1,858.2 ps (3-4), 1,914.3 ps (4-0)
   * - Flat timing, worst setup SS and hold FF (own script)
     - +18.2 ps, +8.1 ps
     - +60.4 ps, +1.3 ps (shift)
   * - Placed cells, partition and top
     - 54,407 and 12,951
     - 54,537 and 12,652

The partition's setup fell by 16.5 ps. The 288 ps slew limit is the only
change to its inputs since R10, and its worst path now runs from
``u_write_arbiter.turn[0]_reg`` to ``outq_write_data[25]_reg``. That path
was not studied.

Hold padding on the label inputs
--------------------------------

In T21 the trim read 270 flow pads behind the ``in_*`` ports at each corner
and took off one, ``hold4654``. Every other pad is needed at one corner at
least: on the extracted route database the padded ``in_*`` endpoints have
10 to 30 ps of hold at FF. The label registers are clocked about 41 ps after
the port budgets' reference register at FF, and the pads cover that skew. In
a session of FF alone on T21's final database and SPEF, with the func
constraints, the reference register is clocked at 189.1 ps and
``label[0]_reg`` at 230.0 ps.

.. code-block:: text

   189.1  189.1   clock network delay (propagated)
   ...    five BUFx2 pads, 68 ps
   230.0  230.0   clock network delay (propagated)
          16.3   slack (MET)

T18's six pads and +40.4 ps were not reproduced, so the overshoot that the
issue measured was not seen in this run. Its cause was not established. The
most likely one is that the flow pads hold at the clock stage on placement
estimates of both the data wires and the tree, against a reference register
that moves once the tree is routed. The trim now removes such an excess in
every build. The worst top setup path at SS is ``label[2]_reg`` at +62.8 ps
in a session on T21's final database, against T18's +32.0 ps on
``label[0]_reg``.

Clock entry and skew
--------------------

The four ``clk`` pins lie within 11.6 ps at SS and 9.7 ps at FF (a session
of one corner each on T21's final database and SPEF, func constraints),
against 27.7 ps at SS in T18. On placement estimates, before routing, they
were within 1.7 ps. The remaining spread comes from the detailed routes of
the four branches, which were not matched.

The slice skew did not fall with it: 81.9 ps at SS and 57.9 ps at FF in the
flat check, against 69.8 ps and 50.3 ps in T18. The earliest pin at SS is
the top's ``cfg_data[22]_reg`` at 319.3 ps and the latest
``u_partition2/u_outq.u_macro/wclk`` at 401.2 ps. The top's balance buffers are chosen on global-route
arrivals, where one late top sink at 471 ps held the spread, so the balance
stopped at two buffers and the top's earliest registers sit about 27 ps
ahead of the earliest partition pin at SS.

Flat timing reference
---------------------

The flat sessions now read sign-off's reference pins, ``u_sign_delay.phase_q[0]_reg``
at SS and ``data_words[34]_reg`` at FF in func mode, and their worst setup at
SS is +60.4 ps, equal to sign-off's. Sign-off gives ``shift_clk1`` to
``shift_clk4`` no reference pin, because their registers lie only in the
partitions' views, and the flat sessions now time those scan ports from the
clock's edge too. The flat shift hold at FF is +1.3 ps, on ``scan_in[31]``
into ``u_partition0``. In T18, with the flat mean as reference, the flat
check's worst hold at FF was +8.1 ps. The path passes, and sign-off reads it
through the partition's view.

Stage times
-----------

From ``scripts/stage_times.py`` on the run's build folder, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition (min)
     - Top (min)
   * - synthesis
     - 0.8
     - 0.1
   * - floorplan
     - 0.6
     - 1.0
   * - global placement and scan
     - 6.7
     - 2.9
   * - placement
     - 0.5
     - 0.2
   * - clock tree
     - 1.7
     - 1.3
   * - routing
     - 23.3
     - 6.9
   * - ECO
     - 40.3
     - 9.4
   * - final
     - 0.7
     - 0.6
   * - views
     - 2.0
     - 0.9
   * - total
     - 76.6
     - 23.3

The partition's sign-off took 14 minutes (21:14 to 21:28) beside the top's
flow, and the top's sign-off 32 minutes (21:37 to 22:09), with 6 threads
each.

Trials and what failed
----------------------

- A first top trial (T19) on the working folder's partition R11 failed
  sign-off's ``structure``, ``equiv``, ``rtl``, ``gatesim``, ``power`` and
  ``ir`` on 96 combinational loops. The floorplan had moved each
  ``scan_out`` port to a new net, so the netlist named the partition's side
  after the port and every scan port buffer drove its own input. Commit
  a37fdc7 moves the partition pin instead, and T20 passed ``structure`` and
  ``equiv``.
- An inclusive placement region over the middle channel, meant to keep the
  scan port buffers along their routes, made global placement diverge
  (GPL-0304), and was dropped.
