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

Flow results up to routing
--------------------------

With the flow's own Liberty copies the tree builder balanced the free branch itself:
the free tap found its flops at 651.6 ps against 649.8 ps for the gated flops and
left the gate where it was. The figures below are the flow's own (SS, 5% OCV is not
applied in the flow).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - worst setup -14.8 ps (ideal clocks)
   * - tree stage, after its repair
     - setup +0.64 ps; 7,806 delay cells; 12 endpoints under the 10 ps hold margin,
       worst -30.9 ps at ``u_backend.g_port[2].o_valid`` (no setup room on the port
       branch for a delay cell)
   * - ``make equiv-tree``
     - equiv and rtl pass
   * - global route
     - 0 overflow, 700,135 um; setup -193.8 ps before the stage's repair and +0.29 ps
       after it; 2,334 delay cells before it, 15 endpoints left under 10 ps
   * - area
     - 21,064 um2 of standard cells after global routing (61% of the core)

Detailed routing
----------------

On variant B of the sixth pass, routed to the end at six threads while this pass
was built, the second iteration brought 20,899 violations down to 2,470. This pass
went the same way at twelve threads, then stalled::

  iteration     0      1      2     3    4    5 ... 12   13 ... 41
  violations 20,664  2,379  1,598  126   92   86     45   38     38

From iteration 13 on, all 38 sat in one column at x 180.61 um, y 3 to 34 um: shorts,
spacing, end-of-line and cut-spacing violations on M3 and M4 between VSS and the
signal nets of port queue 0's pins (``macro_rdata``, hold cells, repeaters). That
macro is mirrored, so its pins face east at x 180.536 um, and a VSS strap on M5 runs
at x 180.600 um, 0.064 um from them. Its via stack to each rail puts pads on M2 to
M4 right in front of the pins. Five straps on the rows floorplan lie within 0.3 um
of a pin edge (port queues 0 and 3, context bank 2, pointer banks 0 and 4); the
router found a way round all but this one.

The run was stopped at iteration 41, after 1 h 53 min. Detailed routing now takes
out the stacks and pads under such straps before it starts (188 stacks on this
pass; the rails keep the stacks of the straps 5.4 um to either side). The ECO stage
does the same on a database routed before the change, and routes the nets of the
router's last report there again; on B's database that took out 63 stacks and the
wires of 43 nets (edit-only trial).

Stopping the router also lost the global-route stage's results: the stage stamps
were not written, so the next stamp check took that stage as new. Global routing
and detailed routing were started again from the tree stage.

The rerun (commit aadd05d, fourteen threads) reproduced the global route exactly
(0 overflow, the same repair to +0.29 ps) and took out 188 stacks before detailed
routing. The router then finished at its eighth iteration with no violation left,
in 1 h 4 min::

  iteration     0      1      2    3   4   5   6   7
  violations 20,494  2,237  1,435  28   5   4   4   0

.. list-table::
   :header-rows: 1

   * - detailed routing
     - seventh pass, first run
     - seventh pass, rerun
   * - violations after the first iteration
     - 20,664
     - 20,494
   * - violations at the end
     - 38 (stopped at iteration 41)
     - 0 (iteration 7)
   * - time
     - 1 h 53 min to the stop
     - 1 h 4 min
   * - peak memory
     - 33.0 GB
     - 33.0 GB

ECO stage
---------

The ECO stage on a database read from disk stopped in its hold sweep (EST-0104)
once the placement repair of the ``scan_mode`` nets had moved out of it: parasitics
estimated before the incremental global route started were no longer valid. The
estimates are now taken after it starts. An edit-only trial on B's database
(``ECO_EDIT_ONLY=1``) placed 29 delay cells in two sweeps, took none out, and left
``u_backend.g_port[3].o_valid`` at -5.7 ps against the 5 ps margin. The stage has
not yet run with detailed routing on a layout of this pass.

What was not run
----------------

The final stage then ran on the routed database of commit aadd05d (``6_final.odb``
and ``6_final.gds``). Its own report, on extracted parasitics, gives setup -17.33 ps
and TNS -89.04 ps, worst from ``u_status_fifo.storage_q[0][3]`` to
``u_sd.pad_left_q[13]``; the report was not read further. This layout has not yet been
through the ECO stage or the sign-off run, so the sign-off figures, the
project's own scripts on the layout, the hand-off views of this layout and the
known-risk figures from the final run remain to be made. The hand-off views and their check ran on
B's database only.
