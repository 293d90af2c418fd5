Twelfth pass: release 1.2
=========================

The twelfth pass ran ``make cts NUM_CORES=8`` and then ``make signoff NUM_CORES=14
JOBS=14`` from a clean checkout of commit 5fe624a into an empty ``build/`` (21:24 to
01:58 UTC, 4 h 34 min). It is the first layout of the RTL with the core-reset change
of commit bb7286e (design review row V10), and one unbroken run: synthesis,
floorplan, placement, the clock tree, the equivalence check of the tree stage's
database, routing, the ECO stage, the slew step, the finishing stages, the whole
sign-off run (``--record``), the project's own scripts and the hand-off views with
their check. The whole sign-off run ends SIGNOFF OPEN with only the mutant bar open,
and this layout is release 1.2.

Flow
----

- ``make equiv-tree`` on the tree stage's database: ``equiv`` and ``rtl`` pass.
- Global routing: no overflow (M2 to M4 at 44% to 46% of their resources), 700,450
  um of wire.
- Detailed routing: violations 19,976, 2,225, 1,500, 31, 6, 6 and 0 over seven
  iterations.
- Sign-off timing of the routed database (``make eco-timing``, the input of the ECO
  stage): setup -11.3 ps at SS (9 endpoints, the worst from ``u_order.nonzero[20]`` to
  ``u_order.held_lba[35]`` in the ordering table), and hold misses of up to
  -23.6 ps at FF (27 endpoints, such as the write enable of context bank 0).

ECO stage
---------

The SLVT swap took every setup endpoint to its target (96 cells in three rounds).
The delay cells went where the pin choice put them, among them the PHY's transmit
pins::

  cqe eco: sign-off hold u_phy/tx_dat[2] needs FF 16.262 ps, 2 cells at u_phy/tx_dat[2], setup room 3621.8 ps
  cqe eco: sign-off hold u_phy/tx_cmd_oe needs FF 14.378 ps, 2 cells at u_phy/tx_cmd_oe, setup room 262.8 ps
  cqe eco: sign-off hold, 226 endpoints under 8 ps, 252 delay cells, 0 short of their need for setup room

It routed every signal net again to no violation after seven iterations (19,917,
2,351, 1,464, 17, 2, 2 and 0). The sign-off electrical check of that layout passed,
and the slew step still swapped two drivers to SLVT (``_84935_`` and
``place7272``).

Sign-off
--------

::

  PASS  slack        42 of 42 items passed, 200 s
  OPEN  mutants      1 of 2 items passed, 974 s
  SIGNOFF OPEN cqe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (eleventh pass)
     - release 1.2 (twelfth pass)
   * - setup, func, SS
     - +10.2 ps
     - +4.9 ps (``u_backend.cpl_hold_valid[3]`` to the enable of a port's clock
       gate)
   * - hold, func, SS / TT / FF
     - +12.9 / +11.1 / +2.2 ps
     - +4.7 / +4.7 / +2.9 ps
   * - hold, shift, SS / TT / FF
     - +11.7 / +11.1 / +2.2 ps
     - +4.7 / +4.7 / +2.9 ps
   * - tightest hold paths
     - scan path into ``u_order.releasing[11]``; PHY ``tx_cmd`` +6.0 ps
     - ``u_cmd_fifo.storage_q`` from ``u_sd.cmd_data`` (SS, TT); a port queue's
       ``wdata_in[35]`` (FF); PHY ``tx_dat[3]`` +3.1 ps at FF
   * - clock pin slew at TT
     - 56.6 ps
     - 54.6 ps
   * - port registers against the mean clock arrival, SS
     - 33.2 ps
     - 41.2 ps (limit 55.6 ps)
   * - signal slew and capacitance
     - 304.7 ps, 13.9 fF
     - 303.8 ps at SS, 12.1 fF
   * - static IR drop, VSS / VDD
     - 1.96% / 1.86%
     - 1.95% / 1.85% (13.7 / 13.0 mV)
   * - cells
     - 50,292 logic cells at synthesis, 68,782 placed
     - 50,194 logic cells at synthesis (53,495 with buffers and ties), 69,145 placed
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
     - 5.7% of 69,145 cells (3,915)
   * - ``make scan-flush``
     - every chain
     - 8 of 8 chains (SCAN FLUSH PASS)
   * - ``make idle-power``, bench's idle run
     - 15%
     - 6.4% (0.768 of 12.06 mW)
   * - ``make phy-ir``
     - 14 mV
     - VDD 6.16 mV, VSS 5.34 mV
   * - ``make write-views check-handoff-faults``
     - every item
     - 31 of 31 at each of SS, TT and FF; each of the four damaged copies fails

``make risk-figures`` on the same sign-off run gave the specification's known-risk
figures (section Known risks), and ``make picture-layout`` on the variant's
``6_final.odb`` the README's layout picture.

What this pass does not show
----------------------------

- The hold margins at FF (+2.9 ps inside the block, +3.1 ps at the PHY's
  ``tx_dat[3]``) come from this one routed database. Routing every net again in the
  ECO stage moves hold slack by up to about 15 ps, and the ECO stage plans cells only
  for endpoints under 8 ps before it.
- The mutant bar stays open under its ``tool:`` row.
