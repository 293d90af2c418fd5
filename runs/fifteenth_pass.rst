Fifteenth pass: the current flow from an empty build
=====================================================

The fifteenth pass ran ``make signoff NUM_CORES=14 JOBS=14`` from a clean checkout of
commit 00eadf1 (the flow of release 1.4) into an empty ``build/``, every stage at
fourteen threads, the tree stage included (12:49 to 17:02 UTC, 4 h 13 min). Its aim
was a database routed afresh, to measure how far the ECO stage's reroute moves
setup when the routed database is not the twelfth pass's. The whole sign-off run
ends SIGNOFF FAIL on one router marker, so ``make signoff`` stopped there: the
project's own scripts and the hand-off views did not run, and this layout is no
release. Release 1.4 stays the current one.

Flow
----

- ``make equiv-tree`` on the tree stage's database: ``equiv`` and ``rtl`` pass.
- Global routing: no overflow (M2 to M4 at 45.6%, 43.2% and 44.1%), 700,450 um of
  wire, as in the twelfth pass.
- Detailed routing: 20,179, 2,309, 1,439, 28, 4, 4 and 0 violations over seven
  iterations (twelfth pass: 19,976, 2,225, 1,500, 31, 6, 6 and 0), 1 h 11 min.
  From here on the database differs from the twelfth pass's.
- Sign-off timing of the routed database (``make eco-timing``): setup -8.4 ps at SS
  (10 endpoints, ``u_order.nonzero[20]`` to ``u_order.held_lba[35]``), hold down to
  -38.7 ps in shift mode (``u_tx_fifo.rd_ack_q`` to its synchronizer) and -22.7 ps
  at FF in func mode (23 endpoints).

ECO stage and slew step
-----------------------

::

  cqe vt swap: 195 cells swapped in all, 0 endpoints left under their target
  cqe eco: sign-off hold, 677 endpoints under 12 ps, 731 delay cells, 0 short of their need for setup room
  cqe hold delay: 2 delay cells in all, 0 endpoints left under 5 ps

After the swaps the worst setup endpoint of the session was
``u_order.rel_status[0]`` at +21.47 ps, followed by clock gate enables from
+24.66 ps. The stage routed every signal net again to no reported violation after
seven iterations (19,999, 2,473, 1,546, 48, 4, 4 and 0; 1 h 20 min, 35.5 GB peak).
The sign-off electrical check of that layout passed, and the slew step swapped three
drivers to SLVT (``place8053``, ``place7272`` and ``place9521``).

Sign-off
--------

::

  PASS  slack        42 of 42 items passed, 197 s
  FAIL  routing      4 of 5 items passed, 972 s
          fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: net7845 and net9311 at 190.299 92.868 um
  OPEN  mutants      1 of 2 items passed, 1046 s
  SIGNOFF FAIL cqe (not signed off): 27 passed; failed: routing; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4 (fourteenth pass)
     - fifteenth pass
   * - setup, func, SS
     - +10.3 ps (clock gate enable ``_89175_/ENA``); compare stage +17.6 ps
     - +17.2 ps (``u_order.count[125]`` to ``u_order.rel_status[0]``, the compare
       stage)
   * - setup move of the tightest endpoint in the reroute
     - -10.1 ps (+20.42 ps in the session)
     - -4.3 ps (+21.47 ps in the session)
   * - hold, func, SS / TT / FF
     - +17.4 / +14.4 / +9.0 ps
     - +15.2 / +11.9 / +9.9 ps
   * - hold, shift, SS / TT / FF
     - +17.4 / +14.4 / +8.7 ps
     - +15.2 / +11.9 / +9.0 ps
   * - clock pin slew at TT
     - 57.5 ps
     - 54.8 ps (limit 60 ps)
   * - port registers against the mean clock arrival, SS
     - 41.3 ps
     - 41.5 ps (limit 55.6 ps)
   * - signal slew, worst corner, and capacitance
     - 306.0 ps at SS, 12.3 fF
     - 306.6 ps at FF (301.7 ps at SS), 11.9 fF
   * - static IR drop, VSS / VDD
     - 1.95% / 1.85%
     - 1.95% / 1.85% (13.7 / 13.0 mV)
   * - cell area
     - 10,138.3 um2
     - 10,138.9 um2
   * - routing
     - pass
     - **fail**: one corner-spacing marker on M4
   * - DRC, LVS, equiv, rtl, bench, coverage, gatesim
     - pass
     - pass (bench 16 of 16 items, coverage 99.1% / 99.0%, gatesim 24 of 24)
   * - mutants
     - 25 of 30, 18 of 20 control (``tool:`` row)
     - 25 of 30, 18 of 20 control, the same survivors (``tool:`` row)

The router marker
-----------------

The sign-off routing check runs the router's rule check over the die in strips and
found one corner-spacing marker on M4, between ``net7845`` (a BUFx5 fanout of
``u_order.end_low``) and ``net9311`` (a fanout of ``u_order.start_lba``), both in the
ordering table's region. Neither net touches a cell that the slew step swapped.
The same rule check on a 10 um box around the marker finds it both in the ECO
stage's ``5_route.odb`` and in the final database::

  violation type: Corner Spacing
    srcs: net:net7845 net:net9311
    bbox = (190.2890, 92.8560) - (190.3090, 92.8800) on Layer M4

So the ECO stage's detailed routing left it, although its last iteration reported
0 violations. The router's count after its last iteration is therefore no proof of a
clean database. The ECO stage needs a scripted step that checks the routed die and
reroutes the nets that a marker names, before it writes ``5_route.odb``.

Two trials on copies of the slew step's ``5_route.odb`` (variants outside the flow)
show that this step is not yet ready to go into the flow:

- The router's rule check over the whole die in one session was stopped by the
  kernel at 41 GB of memory after 3 min, before it reported, so the step must check
  the die in parts.
- Checked in seven 32 um strips, each marker checked again in a box 3 um larger,
  the router's rule check on the database as written finds far more than the
  sign-off check. Of the 615 boxes checked before the trial was stopped, 59 held
  markers: 176 of one net (end-of-line keep-out and spacing, metal spacing and
  corner spacing on M2 and M3) and corner-spacing markers between two nets at 12
  places. One of those is the ``net7845`` and ``net9311`` marker; the sign-off
  routing check reports none of the other 11 (for example ``_17779_`` and
  ``_31437_`` on M3, 0.018 x 0.002 um) and none of the one-net markers. The
  sign-off check reads the routed nets back from DEF without their guides, and the
  strip check reads the database as written, so the two differ in what they see.
- Confirming took about 4 s a box, and the first round had not finished after
  41 min, when the trial was stopped at the end of the session. No reroute of the
  named nets was judged.

Until a repair step agrees with the sign-off check on what is a marker, a marker
like this one has no scripted fix in the flow.

What this pass does not show
----------------------------

- The project's own scripts, the hand-off views and ``make risk-figures`` did not run
  on this layout, since ``make signoff`` stops on SIGNOFF FAIL.
- The setup move is now measured on two routed databases: -10.1 ps (fourteenth
  pass) and -4.3 ps (this pass), both under the 20 ps target's headroom.
- The mutant bar stays open under its ``tool:`` row. A mutants-only run on commit
  00eadf1 before this pass (signoff 1.6d) gave 25 of 30 with the same survivors
  (407 s).
