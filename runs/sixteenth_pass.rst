Sixteenth pass: a route repair step after the ECO stage
=======================================================

The fifteenth pass (``make signoff`` from an empty ``build/`` at commit 00eadf1) ended
SIGNOFF FAIL on one corner-spacing marker on M4 between ``net7845`` and ``net9311``,
which the ECO stage's detailed routing had left while it reported 0 violations. This
pass wrote a route repair step after the ECO stage (commits 643777a and 42d024a) and
tried it on that pass's database, kept in its ``build/`` folder. Neither form of the
step cleared the marker, nor did a third form tried outside the flow, so it was
taken out of the flow again (commit 2b5070b), and
``make signoff`` is again the flow of release 1.4. Release 1.4 stays the current one.

The route repair step, as tried
-------------------------------

The router's own rule check reports far more markers than the sign-off routing
check when it runs over strips or boxes of the die, and over the whole die in one
session it needs more than 41 GB (record "Fifteenth pass"). So the step took its
marker list from the sign-off command:

- ``make eco-slew-timing`` ran the sign-off ``electrical`` and ``routing`` checks on
  the ECO stage's layout (``rows_eco``; before, ``electrical`` alone). A failed check
  is what the step is for, so the FAIL verdict goes on; any other failure stops.
- The slew step (``flow/eco_slew.tcl``), after its SLVT swaps, reads the routing
  check's marker list, ``routing/violations.txt`` (``flow/eco_route_repair.tcl``). An
  empty list left the database as it was. A missing list, a line that does not
  parse, or a marker that names no signal net stops the step.
- The signal nets that a marker named were routed again in an OpenROAD session of
  their own (``flow/eco_route_patch.tcl``): the layout is written as DEF with every
  wire, read into the new session, and every other routed signal net becomes a
  special net whose shapes are its wire's shapes, so the router holds them as they
  are. The named nets lose their wires and are routed from their guides. Their new
  wiring is taken from that session's DEF and read into the slew step's database.
- ``make check-route-repair-faults`` reads three damaged marker lists (a line that
  does not parse, a marker of supply nets only, a missing list) and expects the step
  to stop on each; ``make signoff`` was to run it. On the fifteenth pass's database::

    PASS route repair stops on route_repair_bad_line: cqe route repair: line not understood in .../route_repair_bad_line.txt: Short on M3 between net1 and net2
    PASS route repair stops on route_repair_supply_only: cqe route repair: marker names no signal net: Metal Spacing/M7: VDD and VSS at 100.000 80.000 um
    PASS route repair stops on route_repair_missing: cqe route repair: .../route_repair_missing.txt is missing

The first form of the step (commit 643777a) took out the two nets' wires and started
the router on the database itself, every other wire kept. On the fifteenth pass's
ECO layout (14 threads) the router re-checked the kept wires and counted 0
violations at 10% and 20% of the die in its first iteration, 792 at 30% to 50%,
1,316 at 60% and 1,735 at 80%. It then stopped after 30 min with DRT-1231, a pin
without access point (``u_rx_fifo.storage_q[7][40]``, scan enable) on a net it had not
been asked to route, as the ECO stage's first reroute of only the changed nets had
(the comment on signal wires in ``flow/eco.tcl``). A trial of that form on 8 threads
earlier in the session was stopped at 60% of its first iteration (1,316 markers,
26 GB) to keep its router apart in memory from the release run's.

Trial on the fifteenth pass's layout
------------------------------------

In the fifteenth pass's checkout, with the flow files of commit 42d024a:

- ``make eco-slew-timing JOBS=14``: ``electrical`` passed (170 s) and ``routing``
  failed in 619 s with the one marker of the fifteenth pass::

    Corner Spacing/M4: net7845 and net9311 at 190.299 92.868 um

- ``make eco-slew eco-slew-final SLEW_VARIANT=rows_eco_rep16 NUM_CORES=14``: three
  drivers swapped to SLVT, as in the fifteenth pass; the patch session held 69,859
  nets as special wires (1,280,573 shapes) and routed the two nets to 0 violations
  in four iterations (16, 9, 4 and 0); the slew step read them back
  (``Updated 2 nets and 0 connections``). The step took 4 min.

Sign-off of the repaired layout
-------------------------------

``signoff run signoff/cqe.toml -D layout=rows_eco_rep16 -j 14`` (no ``--record``;
22:22 to 22:50 UTC)::

  FAIL  routing      4 of 9 items passed, 1034 s
          fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: _32726_ and net7845 at 187.587 100.637 um, net7827 and net9311 at 192.663 92.683 um
          fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: net7845 and net8423 at 210.242 98.544 um, net7845 and net8423 at 210.242 98.556 um, net7845 and net8423 at 210.242 98.568 um
          fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: net7845 and net8308 at 187.536 104.473 um, net7845 and net8308 at 187.548 104.473 um, net7845 and net8308 at 187.560 104.473 um
          fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: net7845 and net8423 at 210.242 98.556 um
          fail rules/Lef58SpacingEndOfLine/M5: 1 in .../routing/violations.txt: net7845 and net8308 at 187.548 104.473 um
  OPEN  mutants      1 of 2 items passed, 1162 s
  SIGNOFF FAIL cqe (not signed off): 28 passed; failed: routing; open: mutants; not applicable: frozen, antenna, rebuilt, levels

The old marker is gone, and ten new ones stand between the two rerouted nets and
held wires of other nets: corner spacing on M3, end-of-line keep-out and
end-of-line spacing on M4 and M5. The patch session's router reported 0 for the
same wires, so it does not hold its routes to these rules against the held special
wires. Every other check passed: setup +17.1 ps at SS (``u_order.count[125]`` to
``u_order.rel_status[0]``; +17.2 ps before the repair), hold func +15.2 / +11.9 /
+9.9 ps and shift +15.2 / +11.9 / +9.0 ps at SS / TT / FF, VSS and VDD drop 1.95% and
1.85%, DRC, LVS, equiv, rtl and gatesim (24 of 24). Mutants: 25 of 30, the same
survivors (``tool:`` row).

A third form kept the named nets' neighbours as ordinary routed nets in the patch
session (every signal net with a guide within 1 um of a guide of ``net7845`` or
``net9311``: 3,442 nets), so that the router would check them against every rule and
route them again where needed, and held the other 66,417 nets as special wires. It
ran outside the flow, as a driver script on the fifteenth pass's slew-step database
(variant ``rows_eco_rep16b``, not committed). The router counted 504, 488, 484, 11,
4, 4 and 0 violations over seven iterations (14 min, 18.6 GB peak), and 3,444 nets
were read back. The sign-off routing check of that layout (``--only routing``,
570 s) then failed with 58 corner-spacing markers (1 on M2, 53 on M3, 4 on M4), each
between one net that the session had routed again and one held net. So the router
does not hold its routes to the corner-spacing rule against special wires, and the
more nets it routes next to them, the more markers it leaves.

So the step, in all three forms, left the layout no better: the first stopped, the
second turned one marker into ten and the third into 58. It was taken out of the
flow with its fault cases and make target (commit 2b5070b). The sign-off routing
check's marker list is still the only whole-die list that agrees with the sign-off,
and a repair needs a router that holds the other wires to every rule. The one form
left untried is the router on the database itself with the wires of each DRT-1231
net taken out as well and routed again; it re-checks the kept wires of the whole
die, about 30 min an attempt at 14 threads and 26 GB or more.

A release run from an empty build, stopped
------------------------------------------

``make signoff NUM_CORES=14 JOBS=14`` from a clean checkout of commit 643777a into
an empty ``build/`` started at 18:48 UTC, to make release 1.5 with the first form of
the step. It was stopped at 21:17 UTC, after detailed routing and before the ECO
stage: at its pace it would have ended after the session's time, and the two runs'
routers could not share the memory, so the repair step was tried on the fifteenth
pass's layout instead (the trials above, which came after). Up to global routing
its logs equal the fifteenth pass's (placement, clock tree and global routing, 0 overflow). Detailed
routing at the same thread count did not: 19,765, 2,274, 1,337, 22, 3, 3 and 0
violations over seven iterations against the fifteenth pass's 20,179, 2,309, 1,439,
28, 4, 4 and 0. The detailed router does not repeat exactly at a fixed thread
count, so a layout routed afresh differs from run to run, and a marker like the
fifteenth pass's may or may not come back.

Mutants
-------

``signoff run --only mutants -j 4`` (signoff 1.6d) on commit b07d99e: 25 of 30
caught, 18 of 20 in control logic, the same survivors (12, 21, 26, 27, 28; control
104 and 109), 413 s. The whole sign-off run above gave the same.

What this pass does not show
----------------------------

- No new release: release 1.4 stays the current one, and the flow at commit 2b5070b
  is that of release 1.4.
- The project's own scripts, the hand-off views and ``make risk-figures`` did not run
  on the repaired layout, which fails the routing check.
- No ``--record`` run: ``runs/signoff.csv`` has no row of this pass.
