Port registers against the mean arrival
=======================================

Port budgets count from the mean ``core_clk`` arrival, and the sign-off rule wants
every register on a port path within 30 ps or 5% of the period of it (review row V8).
On the third pass after global routing, the 1,210 port registers of ``core_clk`` sat
from 44.5 ps before to 72.7 ps after the mean at the slow corner. The late ones hang
on leaf clock gates fed from ``core_clk`` through chains of 8 to 12 ``delaybuf``
cells, with which the tree builder over-delayed the free branch by about 65 ps at
slow. The early ones sit behind the root gate. The flash completion and pointer
write inputs that keep hold misses after every sweep are among the late ones.

Scripts
-------

``flow/port_arrival.tcl`` lists every port register's arrival against the mean, one
corner a session. ``flow/port_clock_balance.tcl`` moves late groups (the registers of
one clock gate, or single registers) up the tree through a new cell beside a higher
driver, gives early groups a delay cell, and then trims and redoes the hold cells.
``flow/eco_port_clocks.tcl`` runs both as an ECO stage on a routed database. None of
them is part of the flow yet.

Results on a copy of the third pass's ``5_1_grt.odb`` (global-route parasitics)
---------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - offset range before (ps)
     - beyond 30 ps
     - offset range after (ps)
     - beyond 30 ps
   * - slow
     - -44.5 to +72.7
     - 660
     - -31.6 to +56.0
     - 56
   * - fast
     - -23.6 to +41.6
     - 197
     - -18.0 to +29.7
     - 0

Setup closed at both corners, and the completion-port hold misses went away. Hold
got worse elsewhere (slow -37.3 ps, fast -23.1 ps) because the gate of the
``cq_data`` output registers drifted to 26 ps and took a delay cell, and the sweep
refuses cells that take setup under 20 ps. One register stays at +56.0 ps at slow.

Not run: the routed half of the ECO stage (detailed routing, antenna repair, fill),
shift mode, clock slew at typical. Open: a dead band for groups already within the
rule, and running the balance in the tree stage rather than as an ECO.
