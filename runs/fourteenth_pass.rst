Fourteenth pass: release 1.4, pin choice over every path and a 20 ps setup target
===================================================================================

The fourteenth pass ran ``make signoff NUM_CORES=14 JOBS=14`` in the checkout of the
twelfth and thirteenth passes, moved to commit c103fdc. Its changes to the flow since
release 1.3 are both in the ECO stage (``flow/eco_hold_pin.tcl``, ``flow/eco.tcl``).
The stamps of every stage up to routing still matched, so make kept the twelfth
pass's routed database and ran the equivalence check of the tree stage's database,
the sign-off timing of the routed database, the ECO stage, the slew step, the
finishing stages, the whole sign-off run (``--record``), the project's own scripts
and the hand-off views with their check (09:07 to 11:46 UTC, 2 h 39 min). The whole
sign-off run
ends SIGNOFF OPEN with only the mutant bar open, and this layout is release 1.4.

Why
---

- Hold: in release 1.3 the tightest endpoint at FF was
  ``u_backend.g_port[1].o_valid`` (+3.3 ps in shift mode). The ECO stage's pin choice
  asked for the paths under its window with ``-unique_paths_to_endpoint``, which
  returned only the worst path, so its delay cells went on the other input of the
  last gate (record "Thirteenth pass", "The tightest hold path"). Commit 86c7097
  takes the option out. The trial of that commit through routing (record
  "Thirteenth pass", last section) had hold +17.4 / +14.4 / +8.7 ps at SS / TT / FF
  but setup +2.0 ps.
- Setup: the swap step brought every endpoint to 10 ps on the extracted parasitics,
  and the compare stage (``u_order.count`` to ``u_order.rel_status``) was at
  +10.15 ps in the session. Routing every net afresh then took it to +7.4 ps in the
  thirteenth pass and to +2.0 ps in the trial, whose delay cells differ: the reroute
  moves these paths by up to -8.1 ps.

Changes (commit c103fdc, after 86c7097):

- The swap step's setup target is 20 ps instead of 10.
- The swap step for setup runs after the clock and slew swaps. In an edit-only trial
  (``ECO_EDIT_ONLY=1``) with the 20 ps target and the old order, every endpoint
  reached its target, and the clock swaps (three branch buffers over 65 ps) and slew
  swaps that followed took the worst endpoint back to +9.68 ps. In the new order the
  trial swapped 190 cells (103 with the 10 ps target), ended the session at
  +20.42 ps, and planned the same 722 delay cells for the same 669 endpoints, none
  short of setup room.
- The stage writes the ten worst setup endpoints after the swaps to its log.

ECO stage
---------

::

  cqe vt swap: 190 cells swapped in all, 0 endpoints left under their target
  cqe eco: hold moved by the swap step at 298 endpoints (worst -25.8 ps), 27 endpoint corners seen on one side of the window only
  cqe eco: sign-off hold, 669 endpoints under 12 ps, 722 delay cells, 0 short of their need for setup room
  cqe hold delay: 1 delay cells in all, 0 endpoints left under 5 ps

After the swaps, the ten worst setup endpoints of the session were clock gate
enables and ``u_order.rel_tag`` (the compare stage's last registers), from +20.42 ps
at ``_89175_/ENA``. The stage routed every signal net again to no violation after
seven iterations (20,045, 2,342, 1,401, 20, 5, 5 and 0; 1 h 21 min on 14 threads,
34.7 GB peak). The slew step swapped one driver (``place7272``, BUFx2, to SLVT, at
306.2 ps).

Sign-off
--------

::

  PASS  slack        42 of 42 items passed, 164 s
  PASS  electrical   13 of 13 items passed, 158 s
  PASS  clocks       19 of 19 items passed, 812 s
  OPEN  mutants      1 of 2 items passed, 966 s
  SIGNOFF OPEN cqe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

A mutants-only run (``signoff run --only mutants -j 4``, signoff 1.6d) on the RTL
and bench of commit 62f8716, before this pass, gave 25 of 30 with the same five
survivors (379 s).

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3 (thirteenth pass)
     - release 1.4 (fourteenth pass)
   * - setup, func, SS
     - +7.4 ps (into ``u_order.rel_status[0]``)
     - +10.3 ps (``u_backend.cpl_hold_valid[2]`` to the clock gate enable
       ``_89175_/ENA``); the compare stage +17.6 ps
   * - hold, func, SS / TT / FF
     - +16.5 / +13.2 / +6.2 ps
     - +17.4 / +14.4 / +9.0 ps
   * - hold, shift, SS / TT / FF
     - +16.5 / +11.7 / +3.3 ps
     - +17.4 / +14.4 / +8.7 ps
   * - endpoints under 8 ps of hold at FF, func / shift
     - 2 / 2
     - 0 / 0 (under 10 ps: 3 / 9)
   * - tightest hold paths
     - ``u_pointer.fe_data[0][42]`` (SS); ``u_backend.g_port[1].o_valid`` from
       ``fl_req_ready[1]`` (TT shift, FF); PHY ``tx_dat[3]`` +15.4 ps at FF
     - ``u_pointer.fe_data[0]`` (SS, TT); ``u_order.write[3]/SI`` (FF func);
       ``u_nvme.opcode_bad`` from ``sq_data[4]`` (FF shift);
       ``u_backend.g_port[1].o_valid`` +23.9 ps at FF in shift mode; PHY
       ``tx_dat[3]`` +15.8 ps at FF
   * - clock pin slew at TT
     - 54.5 ps
     - 57.5 ps (limit 60 ps)
   * - port registers against the mean clock arrival, SS
     - 41.3 ps
     - 41.3 ps (limit 55.6 ps)
   * - signal slew, worst corner, and capacitance
     - 318.4 ps at FF (307.4 ps at SS), 12.7 fF
     - 306.0 ps at SS (281.9 ps at FF), 12.3 fF
   * - static IR drop, VSS / VDD
     - 1.95% / 1.85% (13.7 / 13.0 mV)
     - 1.95% / 1.85% (13.7 / 13.0 mV)
   * - cells
     - 69,601 placed, cell area 10,138.3 um2
     - 69,601 placed, cell area 10,138.3 um2
   * - routing, DRC, LVS, equiv, rtl, bench, coverage
     - pass (coverage 99.1% / 99.0%, bench 12 of 12 runs)
     - pass (coverage 99.1% / 99.0%, bench 12 of 12 runs)
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - mutants
     - 25 of 30, 18 of 20 control (``tool:`` row)
     - 25 of 30, 18 of 20 control, the same survivors (``tool:`` row)

Hold and setup against the trial of 86c7097: the same delay cells at the same pins
give the same hold figures to the tenth of a picosecond at every corner, since the
SLVT swaps keep every cell's footprint and the router met the same placement.
Setup at the compare stage moved from +2.0 ps to +17.6 ps.

The reroute moved the tightest setup endpoint, ``_89175_/ENA``, from +20.42 ps in
the session to +10.3 ps, a move of -10.1 ps, more than the -8.1 ps that set the
target. The target keeps it above zero; a move larger than 20 ps would not be.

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
     - 5.8% of 69,601 cells (4,008)
   * - ``make scan-flush``
     - every chain
     - 8 of 8 chains (SCAN FLUSH PASS)
   * - ``make idle-power``, bench's idle run
     - 15%
     - 6.4% (0.769 of 12.07 mW)
   * - ``make phy-ir``
     - 14 mV
     - VDD 6.16 mV, VSS 5.34 mV
   * - ``make write-views check-handoff-faults``
     - every item
     - 31 of 31 at each of SS, TT and FF; each of the four damaged copies fails

``make risk-figures`` on this run gives the specification's known-risk figures
(section Known risks): compare stage +17.6 ps, PHY transmit hold +15.8 ps at FF,
PHY receive hold +31.5 ps at FF, no router marker within 5 um of the PHY.

What this pass does not show
----------------------------

- The mutant bar stays open under its ``tool:`` row.
- The reroute's setup move is measured on two passes and one trial of the same
  routed database; a database routed afresh may move more.
