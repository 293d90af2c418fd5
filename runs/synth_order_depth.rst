Synthesis size and the ordering-table depth
===========================================

The plan sets ``ORDER_DEPTH`` once, after the first full synthesis, to the depth
within 19 to 64 whose cell count comes nearest 50,000. We counted logic cells
(every mapped cell except buffers and ties) in the flow's own synthesis at the slow
corner, with the settings in ``flow/config.mk``.

The first synthesis mapped every load enable to a multiplexer in front of its
flop, because Yosys infers no clock gates. Once the leaf clock gates went in
(``flow/synth_clock_gates.tcl``, one ``ICGx1`` for each register with an enable),
the count fell by about a fifth, so the depth was chosen again on the gated
netlist.

.. list-table::
   :header-rows: 1

   * - netlist
     - depth
     - logic cells
     - all cells
     - SLVT share
   * - without leaf gates
     - 32
     - 59,438
     - 65,571
     - 13.3%
   * - without leaf gates
     - 22
     - 52,334
     - 57,158
     - 11.5%
   * - with leaf gates
     - 22
     - 40,597
     - 43,111
     - 7.8%
   * - with leaf gates
     - 32
     - 47,427
     - 50,678
     - 9.3%
   * - with leaf gates
     - 40
     - 53,660
     - 57,345
     - 10.6%

An entry costs 680 to 780 cells. Interpolating between 32 and 40, depth 35 gives
about 49,760 logic cells and depth 36 about 50,540, so we set ``ORDER_DEPTH`` to
35.

The rate bound was checked first. In this pipeline an entry lives about the flash
turnaround plus 17 cycles from beat 0, against the 12 of the plan's estimate, so
one task every four cycles with flash answering within 64 cycles needs at least 21
entries. A unit testbench at depths 19 and 20 ran at 4.08 to 4.3 cycles a task.
Depth 35 leaves 14 entries of margin.

Not checked here: the count after scan insertion and repair, which the placed runs
record.
