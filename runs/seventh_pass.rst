Seventh pass: free core branch, SRAM clock pins, hold cells and bump feed points
=================================================================================

The seventh pass built the flow from synthesis on the RTL with the root clock gate's
review fixes (commit 0573d3a), at eight threads up to the tree stage. Its first run
stopped in the tree stage, and the cause changed the flow's Liberty.

Free core branch unclocked in the flow
--------------------------------------

The review fixes start the free core branch with a second clock gate whose enable
is tied high. The kit's ICG timing arcs carry a ``when`` condition on ``ENA`` and
``SE``, and with ``ENA`` constant OpenSTA drops the rising edge through the gate.
In the flow every register behind the free gate then had no clock arrival, so the
flow left them untimed, and the scan restitch stopped on a NaN::

  Error: cts.tcl, 90 domain error: argument not in valid range

.. list-table::
   :header-rows: 1

   * - ``u_backend.cpl_hold_data[0]/CLK``, SS, tree stage
     - kit Liberty
     - without the ``when`` condition
   * - rising arrival, max
     - -INF
     - 1241.1 ps
   * - rising arrival, min
     - INF
     - 1082.2 ps

315 registers had no arrival. The flow now reads the kit's libraries from a
folder of links in ``build/``, with copies of the twelve sequential libraries
without that condition (``scripts/flow_libs.sh``), which is how the sign-off
command reads them too. The restitch now stops with the name of a flop that has no
clock arrival.

The tree builder also put a chain of delay buffers before the free gate. Its 74
flops were clocked at 1,131.5 ps against 659.7 ps for the gated flops (SS,
placement parasitics). The tree stage moves the gate's clock input up the core
tree, as it does for the test clock mux (``cqe_free_clock_tap``). On the failed
run's tree database it chose ``delaynet_69_core_clk`` at 12.0 ps from the gated
mean and removed 16 delay buffers.

Clock pin slew at TT
--------------------

The sixth pass's 153.7 ps at TT (44 pins over 60 ps) came from the SRAM clock
pins, which the tree stage hung straight on register leaves. 37 of the 44 pins sit
on leaves that carry one to four SRAM clock pins of 25 fF each, and the longest of
those leaves ran 84 um along the north row (``clknet_leaf_47``). The other seven
are on three gated-clock nets. Each SRAM clock pin now gets a ``BUFx8`` of its own
beside the macro, fed from the net above its nearest flop's leaf, so the macro is
clocked with that leaf's flops. On B's tree database the 24 SRAM clock pins then
saw 26.5 ps at TT on placement parasitics.

Delay cells at macro pins
-------------------------

The sixth pass's 137 slew pins at SS were HB delay cells placed at the origin of
the instance whose pin they feed. For a macro pin that is up to 40 um away: the
``HB1`` before ``u_context.g_bank[1].u_ram.u_macro/wd_in[50]`` sat 35.5 um below the
pin and drove that wire alone, at 398 ps. 782 of 6,337 delay cells drove nets over
20 um. The cells now go at the pin itself. Each plan also stays within the setup
slack at that pin less the floor, so no cell has to come out again, which stopped
the fifth pass's ECO stage (GRT-0013 in ``remove_buffers``). On B's tree database
at a 30 ps trial margin the sweep placed 46 cells and took none out.

Bump feed points
----------------

The easternmost VSS bump column lay 44 um from the east edge, and the south-east
corner read the worst VSS drop. The chip's bump array runs on past the block, so
the pads centered just outside its edges feed the straps under their overlap. On
B's layout (``signoff run --only power,ir``, one routing iteration):

.. list-table::
   :header-rows: 1

   * - rail
     - before
     - after
   * - VSS
     - 2.62% (18.3 mV)
     - 1.91% (13.3 mV at ``u_backend.g_port[1].u_queue.u_macro``)
   * - VDD
     - 1.7% (12.0 mV)
     - 1.72% (12.0 mV)
