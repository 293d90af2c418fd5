Thirteenth pass: release 1.3, hold planned after the swap step
==============================================================

The thirteenth pass ran ``make signoff NUM_CORES=14 JOBS=14`` in the checkout of the
twelfth pass, moved to commit 0fbaa7f, whose only change to the flow is in the ECO
stage (``flow/eco.tcl``, ``flow/eco_signoff_hold.tcl``). The stamps of every stage up
to routing still matched, so make kept the twelfth pass's routed database and ran the
equivalence check of the tree stage's database, the sign-off timing of the routed
database, the ECO stage, the slew step, the finishing stages, the whole sign-off run
(``--record``), the project's own scripts and the hand-off views with their check
(02:59 to 05:30 UTC, 2 h 30 min). The whole sign-off run ends SIGNOFF OPEN with only the mutant
bar open, and this layout is release 1.3.

Why
---

The twelfth pass ended with hold at FF of +2.9 ps inside the block and +3.1 ps at the
PHY's ``tx_dat[3]``. Its sign-off timing tables, before and after the ECO stage, show
two causes:

- The ECO stage planned its delay cells from the sign-off slacks of the routed
  database and then swapped cells to SLVT. One of them, the clock buffer
  ``clkbuf_2_3_0_clk_sd_regs`` (BUFx8, RVT to SLVT, for clock slew), made the launch
  clock of ``u_sd.cmd_data`` about 25 ps earlier at SS, 14 ps at TT and 6 ps at FF.
  The 137 endpoints of ``u_cmd_fifo.storage_q`` that it feeds had sign-off slacks of
  11 to 31 ps, got no cell, and ended at +4.7 ps at SS and +4.6 ps at FF. The same
  shift, -6.5 ps at FF, reached the PHY's ``tx_dat`` pins after their plan.
- Routing every signal net afresh moved the hold slack of endpoints that got no cell
  by -5.9 ps or more at FF at one endpoint in a hundred (-6.7 ps at
  ``u_backend.g_port[1].u_queue.u_macro/wdata_in[35]``, from +9.6 to +2.9 ps), and
  one HB1 at a register pin gained a median 12.5 ps at FF against the 14.1 ps
  planned.

Changes (commits af09857 and 0fbaa7f):

- The ECO stage reads this session's hold slack of every endpoint under 80 ps at its
  two corners before and after the swaps, on the same extracted parasitics, and
  plans again from the sign-off slacks moved by the difference (SS takes the slow
  corner's shift, FF the fast corner's, TT their mean).
- The hold margin of the plan is 12 ps in place of 8, for the reroute's moves above.

An edit-only trial of the stage (``ECO_EDIT_ONLY=1``) on the twelfth pass's routed
database planned 722 cells for 669 endpoints, none short of setup room, before the
run.

ECO stage
---------

::

  cqe vt swap: 103 cells swapped in all, 0 endpoints left under their target
  cqe eco: hold moved by the swap step at 286 endpoints (worst -25.8 ps), 25 endpoint corners seen on one side of the window only
  cqe eco: sign-off hold, 669 endpoints under 12 ps, 722 delay cells, 0 short of their need for setup room
  cqe hold delay: 1 delay cells in all, 0 endpoints left under 5 ps

The sign-off timing of the routed database (``make eco-timing``, the same database
as in the twelfth pass) had setup -11.3 ps at SS (9 endpoints, the worst into
``u_order.held_lba[35]``), and hold misses down to -23.6 ps at FF in func mode
(``u_context.g_bank[0].u_ram.u_macro/we_in``) and -39.9 ps at SS in shift mode
(the first stage of ``u_tx_fifo.u_rd_ack_sync``). The stage routed every signal net
again to no violation after seven iterations (19,772, 2,324, 1,491, 50, 4, 4 and 0;
1 h 15 min on 14 threads, 35.2 GB peak). The sign-off electrical check of that
layout found 13 pins over the slew limit at FF (321.5 ps at ``_77104_/A``); the slew
step, which saw the same 321.5 ps, swapped that net's driver (``place8053``, BUFx10)
to SLVT, its only swap.

Sign-off
--------

::

  PASS  slack        42 of 42 items passed, 193 s
  PASS  electrical   13 of 13 items passed, 188 s
  OPEN  mutants      1 of 2 items passed, 998 s
  SIGNOFF OPEN cqe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

A mutants-only run (``signoff run --only mutants -j 4``) on commit 4dcac23, before
this pass, also gave 25 of 30 with the same five survivors (376 s).

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 (twelfth pass)
     - release 1.3 (thirteenth pass)
   * - setup, func, SS
     - +4.9 ps
     - +7.4 ps (into ``u_order.rel_status[0]``)
   * - hold, func, SS / TT / FF
     - +4.7 / +4.7 / +2.9 ps
     - +16.5 / +13.2 / +6.2 ps
   * - hold, shift, SS / TT / FF
     - +4.7 / +4.7 / +2.9 ps
     - +16.5 / +11.7 / +3.3 ps
   * - endpoints under 8 ps of hold at FF, func / shift
     - 55 / 65
     - 2 / 2
   * - tightest hold paths
     - ``u_cmd_fifo.storage_q`` (SS, TT); a port queue's ``wdata_in[35]`` (FF); PHY
       ``tx_dat[3]`` +3.1 ps at FF
     - ``u_pointer.fe_data[0][42]`` (SS); ``u_backend.g_port[1].o_valid`` from
       ``fl_req_ready[1]`` (TT shift, FF); PHY ``tx_dat[3]`` +15.4 ps at FF
   * - clock pin slew at TT
     - 54.6 ps
     - 54.5 ps
   * - port registers against the mean clock arrival, SS
     - 41.2 ps
     - 41.3 ps (limit 55.6 ps)
   * - signal slew, worst corner, and capacitance
     - 303.8 ps at SS, 12.1 fF
     - 318.4 ps at FF (307.4 ps at SS), 12.7 fF
   * - static IR drop, VSS / VDD
     - 1.95% / 1.85%
     - 1.95% / 1.85% (13.7 / 13.0 mV)
   * - cells
     - 69,145 placed, cell area 10,111.6 um2
     - 69,601 placed, cell area 10,138.3 um2
   * - routing, DRC, LVS, equiv, rtl, bench, coverage
     - pass
     - pass (coverage 99.1% / 99.0%, bench 12 of 12 runs)
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - mutants
     - 25 of 30, 18 of 20 control (``tool:`` row)
     - 25 of 30, 18 of 20 control, the same survivors (``tool:`` row)

Own scripts and views
---------------------

On the same layout, from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - measured
   * - ``make slvt``
     - 32%
     - 5.6% of 69,601 cells (3,921)
   * - ``make scan-flush``
     - every chain
     - 8 of 8 chains (SCAN FLUSH PASS)
   * - ``make idle-power``, bench's idle run
     - 15%
     - 6.4% (0.769 of 12.06 mW)
   * - ``make phy-ir``
     - 14 mV
     - VDD 6.16 mV, VSS 5.34 mV
   * - ``make write-views check-handoff-faults``
     - every item
     - 31 of 31 at each of SS, TT and FF; each of the four damaged copies fails

The tightest hold path
----------------------

The tightest endpoint at FF is ``u_backend.g_port[1].o_valid``: +6.2 ps in func
mode and +3.3 ps in shift mode, on the branch from ``fl_req_ready[1]`` through
``input982``, ``_84691_/A2`` and ``_84776_/A2``. The ECO stage put this endpoint's
two cells on ``_84776_/A1``, the other input of the same gate, as in the twelfth
pass. A session on the twelfth pass's routed database with its extracted parasitics
(the ECO stage's own start) shows why: the pin choice (``flow/eco_hold_pin.tcl``)
asks for every path under its window to the endpoint with
``-unique_paths_to_endpoint``, and that query returned one path, the worst one
through A1 (-19.4 ps at the fast corner). Without the option it returns 18, among
them the A2 branch at +3.9 ps, which does not run through A1, so the cells would go
on the endpoint's own pin. The same query served the fix of the ninth pass's miss at
``u_backend.g_port[2].o_valid`` (record "Tenth pass"). The cure is to take the option
out; this layout does not have it.

After the pass, the commit after release 1.3 takes the option out. An edit-only
trial of the ECO stage (``ECO_EDIT_ONLY=1``) on the twelfth pass's routed database
with it planned the same 722 cells for the same 669 endpoints, none short of setup
room, and changed the pin of two endpoints::

  cqe eco: sign-off hold u_backend.g_port[1].o_valid$_SDFF_PN0_/D needs SS 33.087999999999994 TT 33.803 FF 31.88 ps, 2 cells at u_backend.g_port[1].o_valid$_SDFF_PN0_/D, setup room 203.5 ps
  cqe eco: sign-off hold u_backend.g_port[3].h_count[2]$_SDFFE_PN0P_/D needs SS 27.994 TT 27.046 FF 24.188 ps, 2 cells at _59715_/C, setup room 168.4 ps

(``_84776_/A1`` and ``_84829_/A2`` in this pass). It has not run through routing and
sign-off.

What this pass does not show
----------------------------

- The pin-choice cure above is not in this layout.
- Signal slew at FF is 318.4 ps against the 320 ps limit, at ``_77104_/A``. The slew
  step swaps drivers to SLVT and resizes none, so the swap of ``place8053`` left that
  net 1.6 ps under the limit.
- The mutant bar stays open under its ``tool:`` row.

Trial of the pin-choice cure through routing
--------------------------------------------

The ECO stage of commit 86c7097 (variants ``rows_eco14`` and ``rows_eco14_slew``) ran
on the twelfth pass's routed database with its finishing stages and slew step, then
``signoff run --only slack,electrical,clocks`` on that layout (05:38 to 07:38 UTC).
No whole sign-off run was made on it, so it is no release.

- ECO router: 20,045, 2,342, 1,401, 20, 5, 5 and 0 violations over seven iterations.
  The slew step swapped one driver.
- ``slack``, ``electrical`` and ``clocks`` pass.
- Hold, func and shift, SS / TT / FF: +17.4 / +14.4 / +8.7 ps (FF func +9.0 ps), with
  no endpoint under 8 ps. ``u_backend.g_port[1].o_valid`` has +23.9 ps at FF in
  shift mode, against +3.3 ps in this pass.
- Setup at SS: +2.0 ps (``u_order.count[85]`` to ``u_order.rel_status[0]``, the
  compare stage), against +7.4 ps in this pass.
- Signal slew 306.0 ps at SS, 281.9 ps at FF; clock pin slew 57.5 ps at TT.
