Ninth pass: make signoff in one run from a clean checkout
=========================================================

The ninth pass ran the whole flow once more from a fresh clone of commit ef3c4dc
(tag ``v1.0``) into an empty ``build/``, with the tree stage at eight threads and
every later stage at fourteen (``make cts NUM_CORES=8``, then ``make signoff
NUM_CORES=14 JOBS=14``). No target was started by hand and no script changed while
it ran. It went through every stage to the whole sign-off run in 3 h 23 min
(11:16 to 14:39 UTC), and that run ended SIGNOFF FAIL on hold, by 12.2 ps at FF.
Since ``make signoff`` stops at that verdict, the project's own scripts and the
hand-off views were not run on this layout. Release 1.0 keeps the layout of the
eighth pass.

Stages
------

Synthesis, placement, the tree stage and global routing repeated the eighth pass
exactly: the global-route report has the same 74,123 instances, 21,064 um2 of cell
area, setup +0.29 ps and hold -44.18 ps. Detailed routing did not repeat exactly at
fourteen threads. Both passes ended with no violation, but the counts differ from
the first iteration on, and the ninth pass took one iteration more::

  iteration          0      1      2    3   4   5   6   7
  eighth pass   20,773  2,121  1,418   20   4   4   0
  ninth pass    20,550  2,060  1,470   30   5   5   2   0

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
   * - synthesis, floorplan, placement
     - 4 min 40 s
   * - clock tree (eight threads)
     - 15 min 32 s
   * - global route with its repair
     - 17 min 11 s
   * - detailed routing
     - 1 h 1 min (peak 32.9 GB)
   * - sign-off timing of the routed database
     - 2 min
   * - ECO stage with its full detailed routing, finishing stages
     - 1 h 10 min
   * - slew step and its finishing stages
     - 8 min
   * - whole sign-off run
     - 17 min

The sign-off timing of the routed database was close to the eighth pass's: setup
-15.6 ps (against -16.2), hold at SS / TT / FF -49.0 / -43.0 / -36.1 ps (against
-43.8 / -39.8 / -33.1), with the same worst path from ``fl_req_ready[2]`` to
``u_backend.g_port[2].o_valid``. The ECO stage swapped 99 cells to SLVT, planned
181 delay cells for 154 endpoints under 8 ps, stepped up the drive strength of ten
drivers, and routed again to no violation after seven iterations (20,741, 2,191,
1,342, 40, 9, 9, 0). The slew
step swapped one driver.

Sign-off
--------

``signoff run signoff/cqe.toml --record -j 14`` judged variant ``rows_eco_slew``::

  FAIL  slack        38 of 42 items passed, 140 s
        fail hold/func/TT: -0.006169 ns (at least 0), fl_req_ready[2] to u_backend.g_port[2].o_valid$_SDFF_PN0_/D; 2 of 27263 endpoints miss
        fail hold/func/FF: -0.010334 ns (at least 0), fl_req_ready[2] to u_backend.g_port[2].o_valid$_SDFF_PN0_/D; 3 of 27263 endpoints miss
        fail hold/shift/TT: -0.006881 ns (at least 0), ...; 2 of 27243 endpoints miss
        fail hold/shift/FF: -0.012214 ns (at least 0), ...; 3 of 27243 endpoints miss
  SIGNOFF FAIL cqe (not signed off): 27 passed; failed: slack; open: mutants

.. list-table::
   :header-rows: 1

   * - check
     - eighth pass (release 1.0)
     - ninth pass
   * - setup, func, SS
     - +9.1 ps
     - +2.0 ps (``sq_data[7]`` to ``u_nvme.desc_blocks[0]``)
   * - hold, func, SS / TT / FF
     - +12.8 / +11.8 / +0.1 ps
     - +8.5 / -6.2 / -10.3 ps
   * - hold, shift, SS / TT / FF
     - +12.7 / +9.6 / +1.9 ps
     - +6.7 / -6.9 / -12.2 ps
   * - clock pin slew at TT
     - 56.2 ps
     - 56.7 ps
   * - port registers against the mean clock arrival, SS
     - 34.0 ps
     - 33.5 ps
   * - signal slew at SS
     - 319.5 ps
     - 309.7 ps
   * - static IR drop, VSS / VDD
     - 1.96% / 1.86%
     - 1.96% / 1.86%
   * - routing, DRC, LVS
     - clean
     - clean
   * - mutants
     - 25 of 30 (``tool:`` row)
     - 25 of 30 (``tool:`` row)

Cause of the hold misses
------------------------

The three endpoints that miss at FF are ``u_backend.g_port[2].o_valid`` (-10.3 ps),
``u_backend.g_port[3].o_valid`` (-7.2 ps) and ``u_nvme.opcode_bad`` (-0.5 ps). At
each, the ECO stage put its delay cells on one input of the last gate before the D
pin, the one on the fastest path at the routed database::

  cqe eco: sign-off hold u_backend.g_port[2].o_valid$_SDFF_PN0_/D needs SS 58.168 TT 51.807 FF 45.031 ps, 2 cells at _85062_/A1, setup room 280.4 ps
  cqe eco: sign-off hold u_backend.g_port[3].o_valid$_SDFF_PN0_/D needs SS 29.511 TT 32.065 FF 30.374000000000002 ps, 2 cells at _85090_/A1, setup room 248.5 ps
  cqe eco: sign-off hold u_nvme.opcode_bad$_DFF_P_/D needs SS 6.365 TT 13.594999999999999 FF 17.556 ps, 1 cells at _86281_/C, setup room 276.5 ps

The same port also reaches another input of that gate. For ``o_valid`` that is
``A2`` of ``OA21x2`` ``_85062_``, through ``input983`` and ``OA211x2`` ``_84952_``,
and for ``opcode_bad`` another input of ``OR4x1`` ``_86281_``. With the first branch
delayed, the second is the fastest path, and it was under the margin too. The stage
plans each endpoint from its worst path alone, so it never saw the second branch.
In the eighth pass the second branches passed by a little, which is where its
hold margin of +0.1 ps at FF came from. Routing that does not repeat moves these
branches by a few ps, so the stage must cover every branch under the margin, not
only the worst.

The fix belongs in the ECO stage's pin choice (``flow/eco_hold_pin.tcl``): a pin on
the worst path may take the cells only if no other input of its cell also leads a
path under the margin to the same endpoint, and otherwise the cells move towards
the endpoint, up to the D pin. The pin choice now keeps only the pins that every
min path under the margin to the endpoint runs through. A trial session loaded the
ninth pass's routed database with its sign-off parasitics and constraints, as the
ECO stage does, and asked both versions of the procedure for their pin::

  PINTRIAL u_backend.g_port[2].o_valid$_SDFF_PN0_/D old _85062_/A1 new u_backend.g_port[2].o_valid$_SDFF_PN0_/D
  PINTRIAL u_backend.g_port[3].o_valid$_SDFF_PN0_/D old _85090_/A1 new u_backend.g_port[3].o_valid$_SDFF_PN0_/D
  PINTRIAL u_nvme.opcode_bad$_DFF_P_/D old _86281_/C new u_nvme.opcode_bad$_DFF_P_/D
  PINTRIAL u_backend.g_port[1].o_valid$_SDFF_PN0_/D old _85029_/A1 new _85029_/A1

The ECO stage with this choice has not been run through routing and sign-off, so
the committed flow is ahead of both layouts.

Other work of this pass
-----------------------

- ``make check-handoff`` now holds the timing model of each corner (SS, TT and FF)
  to the block timed at that corner, each in a session of its own. On the release
  layout's views it passed 31 of 31 items at each corner, with clock-to-output at
  most 11.3 / 13.2 / 15.2 ps apart (``cq_data[81]``). A new damaged copy gives the
  SS model as the FF one, and the check fails on it::

    FAIL cq_data[0] clock to output from core_clk: 812.1 ps in the model, 433.2 in the block, 378.9 ps apart (at most 50.3)

- The testbench's resets run now makes core and register reset pulses shorter than
  one clock cycle and of one to three edges, at several phases, and the bench
  follows each reset synchronizer. The ``sd_queue`` run makes six core resets while
  SD tasks are queued or executing. ``signoff run --only
  lock,design,bench,coverage,mutants,gatesim -j 2`` ran on the release layout with
  each of the two benches:

  .. list-table::
     :header-rows: 1

     * - bench of commit
       - bench
       - gatesim
       - coverage, lines / branches
       - mutants
       - RTL simulation
     * - 43d1e4e (short core and register resets)
       - 16 of 16
       - 24 of 24
       - pass
       - 25 of 30, 18 of 20 control
       - 4.9 s
     * - b24763d (and core resets with SD tasks)
       - 16 of 16
       - 24 of 24
       - 99.1% / 99.0%
       - 25 of 30, 18 of 20 control
       - 8.8 s

  The survivors are the same five and two as before.
- ``patience = 40`` in a scratch copy of the configuration left the survivors'
  proofs at the same 20 s of CPU each (``prlimit --cpu=20`` in their command
  lines), with the same 25 of 30. The setting does not reach that proof.

Not run
-------

The project's own scripts (SLVT share, scan flush, idle power, PHY drop), the
hand-off views and the known-risk figures were not run on the ninth pass's layout,
since ``make signoff`` stops at the failed sign-off run.

Continuous integration
----------------------

``bash .ci/run`` on a fresh clone of commit 65b87a5, with an empty ``HOME``, passed
in 15 min 32 s (``make ci JOBS=8 NUM_CORES=8``, with a sign-off function run at two
jobs sharing the machine). Its mutant draw gave 25 of 30 under the ``tool:`` row,
and the early run on the placement database and the floorplan and scan check
passed.
