Integration notes
=================

``cqe`` is handed to chip integration as one hard block with the SD bus PHY inside
it (``u_phy``). The chip places it at the card contacts with its south edge toward
them, drives its three clocks and three resets, feeds VDD and VSS from bumps over it
and VDDA from one bump of its own, and connects four neighbors: the PCIe controller,
the DMA engine, the flash controller and the firmware processor. Ports and registers
are specified in *Interface of the command-queue engine*, and the sizes and budgets
quoted here are derived in the *Command-queue engine specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - frequency
     - what the chip provides
   * - ``core_clk``
     - 900 MHz
     - core clock at the ``core_clk`` pin. The block keeps 30 ps of setup
       uncertainty for source jitter.
   * - ``reg_clk``
     - 250 MHz
     - the firmware processor's clock at the ``reg_clk`` pin, 120 ps of setup
       uncertainty kept.
   * - ``sd_pad_clk``
     - up to 208 MHz
     - the host's SD clock, straight from the card contact to the pad pin. The PHY
       turns it into ``sd_clk``, and the host may stop it at any time.

The three clocks are asynchronous and need no phase relation. In scan shift both
``core_clk`` and ``reg_clk`` run at 100 MHz, and the ``sd_clk`` chain is clocked from
``core_clk`` through the block's test mux.

Port budgets count from the mean arrival of the clock at the block's port
registers. The chip's tree must deliver ``core_clk`` to the neighbors' port
registers at that same time, and ``reg_clk`` likewise. The block's Liberty model
gives its insertion delay for this.

Resets
------

Each domain has its own reset pin (``core_rst_n``, ``sd_rst_n``, ``reg_rst_n``),
active low and asynchronous at the pin. Any of them may be asserted alone, at any
time, in mid-traffic. The domain's logic comes back three cycles of its own clock
after the pin rises. No minimum width is needed beyond that, and the pins may be
released in any order after power-up.

The chip and the firmware must keep these rules:

- After a core reset alone, firmware sets ``CTRL.ENABLE`` only once the flash, DMA
  and PCIe neighbors have been drained or reset. Until then the engine takes no
  entry and no SD execute and drops every flash completion, because requests issued
  before the reset may still complete. The PCIe controller starts again at beat 0
  of an entry.
- The engine returns from PCIe to SD mode only through a core reset, and the chip
  asserts ``sd_rst_n`` no later than ``core_rst_n`` for it. The core reset ends
  PCIe mode and with it the force-off of the PHY transmit enables, so the SD reset
  must keep the enables off until the SD domain has been reset.
- After scan, all three domains are reset before functional use. ``scan_mode``
  falls only while ``sd_rst_n`` is low.
- A register reset alone drops an access in flight without its acknowledge, and
  firmware repeats it.

Scan
----

The block has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: six on
``core_clk``, one on the ``sd_clk`` tree and one on ``reg_clk``. Shift runs at 100 MHz
with ``scan_mode`` and ``scan_en`` high, and the chain ports have 3.0 ns input and
output delay. ``scan_mode`` is low in functional use, and ``scan_en`` is the test
enable of every clock gate.

Placement, PHY and supplies
---------------------------

The block is 223.776 x 162.0 um. The PHY (40 x 20 um) is centered on its south edge
with a 5 um keep-out, and the six ``sd_pad_`` pins sit on the south edge below it.
They are analog and untimed, and the chip joins them to the card contacts without
buffers. No chip signal is routed over the block, which uses M1 to M7 for signals
and M8 and M9 for its top mesh. The PHY's pins, layers and placement rule are given
in *SD bus PHY views*.

VDD and VSS are fed from bumps with 16 um pads on a 50 um array per rail, which the
chip's array must match, and VDDA from one bump with the same pad. Sign-off assumed
the VDD and VSS bump centers below, in block coordinates, and the layout keeps the
VDDA site clear:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - rail
     - x (um)
     - y (um)
   * - VDD
     - -0.484, 49.516, 99.516, 149.516, 199.516
     - 12.16, 62.16, 112.16, 162.16
   * - VSS
     - 24.516, 74.516, 124.516, 174.516, 224.516
     - 12.16, 62.16, 112.16, 162.16
   * - VDDA
     - 112.016
     - 37.16

One VDD and one VSS bump sit over the PHY, 12.5 um west and east of its center.
Bumps centered just outside the block (x -0.484 and 224.516, y 162.16) are part of
the same array, and the half of each pad that lies over the block feeds the M9
straps under it. On the sixth pass's variant B (run record *Sixth pass*), VSS drop
read 2.62% in the south-east corner without these bumps and 1.91% with them, against
the 2% limit. On the final layouts of the eighth and eleventh passes (run records
*Eighth pass* and *Eleventh pass*, releases 1.0 and 1.1) the
worst drops are VSS 1.96% (13.7 mV) and VDD 1.86% (13.0 mV), and on that of the
twelfth, thirteenth and fourteenth passes (run records *Twelfth pass*, *Thirteenth
pass* and *Fourteenth pass*, releases 1.2, 1.3 and 1.4) VSS 1.95% (13.7 mV) and VDD 1.85% (13.0 mV), all beside the flash port queues in the south-east corner. Sign-off feeds every M9 strap of a bump's net under
its pad at points 2 um apart (``scripts/bump_sources.tcl`` writes them from the
routed database). The PHY's VDDA comes from its own bump, which sits between the
bump rows on the PHY's center line, 9 um clear of the four power pads around it. Its
pad lands on the block's VDDA pin, a 2 um M9 strap from y 4.16 to 45.16 um at x
111.016 to 113.016 um that runs down to the PHY's VDDA pin, with no VDD or VSS metal
on M9 within 2 um of it. Like the VDD and VSS pads, the VDDA pad must land on the
straps of its own net alone. VDDA is never joined to VDD on the chip either. The supply pins
of the block's LEF are the M9 straps.

The block's IR-drop limit is 14 mV (2% of 0.7 V) on each rail, counted from the
bump pads to the cell pins. The drops of the levels add, so the chip owns
everything above the bump pads. Timing is signed off at 0.63 V, and the block takes
28 mV of the supply across VDD and VSS. The chip therefore has 42 mV (21 mV per
rail) for regulator tolerance and its own package and bump drop, static and dynamic
together. The PHY draws 6 mW from VDD and VSS, and VDDA is budgeted by the PHY's
owner.

Neighbors
---------

The west and east ports have 0.5 ns and 0.6 ns of input and output delay, and the
north register port 1.6 ns, all against the mean clock arrival. A neighbor must
deliver each input within that time of the edge and capture each output that
arrives that late. The minimum delays are zero, so a neighbor's input registers need
their own hold margin against outputs that change just after the edge.

The flash controller (east, ``fl_``):

- answers each request exactly once, on the port that took it, in any order,
  echoing the request's tag and slot in the completion word,
- sets the error bit for a failed request rather than withholding the completion,
- answers within 64 core cycles in normal operation, which the task rate of one
  task every four cycles assumes (at ``ORDER_DEPTH`` 35 the rate holds up to about
  120 cycles),
- completes a read request of an SD task only after the DMA neighbor has delivered
  the request's data on ``sdd_tx``. The engine retires the task on its last
  completion. After an abort the engine drops exactly the beats still owed for
  the read's issued requests, so the DMA neighbor must deliver all 512 beats of
  every issued request, in block order, also after the abort.

The DMA neighbor (west, ``ptr_`` and ``sdd_``):

- reads pointers through ``ptr_rd`` and loads the entries of a PRP list that it has
  fetched into indexes 2 to 7 through ``ptr_wr`` (it may overwrite index 1). For a
  task of more than eight pages it keeps the rest of the list itself,
- delivers SD read data on ``sdd_tx`` in block order,
- holds the flash request of an SD write until its data have arrived on ``sdd_rx``,
- receives exactly ``blocks`` x 512 beats on ``sdd_rx`` for every SD write task.
  When the task is aborted (CMD43, ``ABORT``, SD reset or switch) the rest come at
  once as filler, flagged ``sdd_rx_abort`` with data zero, and the neighbor lets
  each request they belong to complete without programming,
- finishes an SD read normally when its receiver is gone. After the task is
  aborted, and during a switch to PCIe, its ``sdd_tx`` beats are taken and
  dropped.

The PCIe controller (west, ``sq_`` and ``cq_``) sends entries only after the switch
to PCIe is done, fills SQ head, SQ ID and phase into each completion, and is
drained or reset together with a core reset of the engine.

Firmware (north, ``csr_``) uses the four-phase handshake, writes ``CTRL.PCIE`` to
start a switch and waits for ``STATUS.SWITCH_DONE``, and sets ``CTRL.ENABLE`` under
the reset rule above.

To abort an NVMe command, firmware finds its tag through the context window. It
writes ``CTX_SELECT`` with a tag and dword 0, reads the CID from ``CTX_DATA``, and
writes ``ABORT`` with the tag that matches. A context stays readable after its task
has retired, until the tag is reused, so a CID can also match a finished command.
An abort of a tag that holds no active task has no effect, but a tag reused between
the read and the ``ABORT`` write aborts the new command. The context holds no
submission queue ID, so with more than one queue the CID alone may match commands
of several queues.

Hand-off views
--------------

``make views`` builds the block's views from the routed database into
``build/views/``. ``make write-views`` builds the same views from given files
without running the flow: ``VIEW_DB`` and ``VIEW_GDS`` name the routed block, and
``VIEW_PARASITICS`` the folder of the sign-off run's ``SS.spef``, ``TT.spef`` and
``FF.spef``. The PHY views are the project's sources and are held to each other by
``make check-views`` before they are handed off.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - ``cqe.gds``, the block's layout, with the PHY as a black box to be merged from
       the PHY owner's GDS
   * - LEF
     - ``cqe.lef``, the abstract: outline, signal pins on the edges and on the
       routing tracks, an obstruction over the whole block on each layer from M1 to
       M9, VDD and VSS pins on the block's M9 straps, and the VDDA pin (the M9 strap
       under the VDDA bump)
   * - Liberty
     - ``cqe_ss.lib``, ``cqe_tt.lib`` and ``cqe_ff.lib``: setup and hold at each
       input and clock-to-output at each output, against ``core_clk`` and
       ``reg_clk`` at the block's pins, with the clock insertion delays
   * - netlist
     - ``cqe.v``, gate-level Verilog without fill, tap and decap cells, ``u_phy`` as
       an instance of ``sdphy``
   * - SPEF
     - ``cqe_ss.spef``, ``cqe_tt.spef`` and ``cqe_ff.spef``, extracted parasitics of
       the routed block
   * - SDC
     - ``cqe_func.sdc`` and ``cqe_shift.sdc``, the constraints of the two modes as
       the block is signed off, with the port budgets written against the
       reference registers chosen at SS
   * - PHY views
     - LEF, Liberty and the black-box model of ``sdphy`` (*SD bus PHY views*), to be accepted by the PHY owner

Each timing model is written in an OpenROAD session of its own from its corner's
SPEF, because with several corners loaded the fast model would get the slow
clock-to-output delays and hide hold misses at the chip. The models are written with the functional
constraints but without the board driver and load, which ``write_timing_model``
would otherwise build into the arcs. The chip reads the
models with its own drivers and loads, and with propagated clocks. With ideal
clocks OpenSTA takes the block's insertion delay off the required times again.

The models carry no OCV derate, since ``write_timing_model`` sets the derates aside
while it measures, and each output has only its late clock-to-output delay. The chip
applies its own derates, and judges hold at the neighbors' inputs that the block
drives with flat timing from the netlist and SPEF, because the block's early
clock-to-output delay is shorter than the model's figure.

``make check-handoff`` reads the abstract and each corner's model back around a
wrapper that instantiates ``cqe`` once, and holds them to the routed database timed
at that corner with the models' constraints and without derates. Every pin must
have the block's name, direction and edge and lie on the boundary and on a routing
track, and the supply pins and obstructions must be there. Every setup and hold arc
must agree with the block within 10 ps. A clock-to-output arc may differ by the
delay of its port wire on top of that, because the model adds the chip's load at
the output driver as a lumped capacitance, where the block sees it behind the
wire's resistance. ``make check-handoff-faults`` also damages copies of the views
(a pin off the edge, a flipped direction, a setup arc 40 ps long, and the SS model
given as the FF one) and expects the check to fail on each.

The macro views are typical only and carry a 10% derate, so every timing figure
that involves an SRAM is an estimate. The README states whether the block is signed
off and from which run the views were built.

