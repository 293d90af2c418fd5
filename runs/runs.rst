Runs
====

Every run of the flow on the full design, slow corner unless noted. Slack figures
before the clock tree use ideal clocks; the limit at placement is -56 ps (5% of
the 1.111 ns period). Area is standard-cell area from the stage's own report.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - std-cell area (um2)
     - record
   * - synthesis, depth 32, no leaf gates
     - cb62a5b
     - synthesis
     - \+121 (no wires)
     - 0
     - n/a
     - n/a
     - n/a
     - 8,740
     - Synthesis size and the ordering-table depth
   * - floorplan trial, rows
     - 85a2bd4
     - one global route
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - Floorplan trial: rows against columns
   * - floorplan trial, columns
     - 85a2bd4
     - one global route
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - Floorplan trial: rows against columns
   * - rows, first full pass
     - b8148c2
     - clock tree (stopped in repair)
     - -120.7 placed, -104.7 after the tree
     - -760 placed
     - n/a
     - n/a
     - n/a
     - 8,681
     - Placed timing and the sdd_rx counter path
   * - rows, second full pass
     - 5606eb2
     - clock tree, hold repair stopped (not converging)
     - -54.5 placed, -161.2 after the tree, +0.2 after repair
     - -1,061 placed, 0 after repair
     - -317 when stopped
     - n/a
     - n/a
     - n/a
     - Placed timing and the sdd_rx counter path; Repair after the clock tree, second full pass
   * - rows, third full pass
     - 5606eb2 (RTL), f6f5d08 (flow)
     - detailed routing, stopped in iteration 3 (4,871 violations after iteration 2, not converging)
     - -56.7 placed, -101.8 after the tree, +0.08 after repair, -15.3 after global route
     - -985 placed, -58 after global route
     - -352.8 after the tree; -143.8 after the delay-cell sweeps (194 endpoints where setup has no room); -23.0 after global route
     - 0
     - n/a
     - 20,379 after the tree (before hold cells)
     - Third full pass: clock trees, hold delay, routing and the first whole sign-off run
   * - rows, fourth full pass
     - d230667
     - global route, stopped in its hold repair
     - -29.7 placed, -119.6 after the tree, +0.2 after repair, +1.4 after global route
     - -216 placed
     - -349.4 after the tree; -123.3 after the delay-cell sweeps (120 port-input endpoints); -128.6 at global route (176 endpoints)
     - 0
     - n/a
     - 19,661 placed
     - Fourth full pass
   * - rows, fifth pass (fourth pass's placement)
     - a0ab921
     - clock tree
     - +0.7 after repair
     - n/a
     - -123.3 after the delay-cell sweeps (120 port-input endpoints); 7,337 delay cells against 11,354 in the fourth pass
     - n/a
     - n/a
     - n/a
     - Scan order by clock leaf
   * - rows, fifth pass to GDS
     - 531338c
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - +0.07 after global-route repair; sign-off -21.8 (func, SS)
     - sign-off -113
     - -125.6 at global route; sign-off -134.9 (func, SS), -656.1 (shift, SS)
     - 0 (744,006 um)
     - router 2,549 after three iterations; sign-off drc 165 markers, lvs 88 shorts
     - 10,018 (sign-off cell area)
     - Fifth pass to GDS
   * - rows, sixth pass, variant A
     - 1277799
     - global route (stopped in its setup repair)
     - +0.46 after the tree; -139.8 at global route (stopped)
     - n/a
     - -118.5 after the tree
     - 0 (803,652 um)
     - n/a
     - n/a
     - Sixth pass
   * - rows, sixth pass, variant B
     - f1e0ccd
     - one detailed-routing iteration, final stage
     - +2.2 after the tree; +0.01 at global route
     - n/a
     - +5.6 after the tree
     - 0 (764,373 um)
     - router 20,899 after the first iteration
     - n/a
     - Sixth pass
   * - rows, seventh pass
     - 0f55ad0
     - detailed routing, stopped at its 41st iteration
     - +0.64 after the tree; +0.29 at global route
     - n/a
     - -30.9 after the tree; -32.9 at global route (15 endpoints under 10 ps)
     - 0 (700,135 um)
     - router 20,664 after the first iteration, 38 from the 13th to the 41st
     - 21,064 (global route)
     - Seventh pass
   * - rows, seventh pass, rerun of routing
     - aadd05d
     - detailed routing to the end
     - +0.29 at global route
     - n/a
     - -32.9 at global route (15 endpoints under 10 ps)
     - 0 (700,135 um)
     - router 0 after 8 iterations (1 h 4 min)
     - 21,064 (global route)
     - Seventh pass
   * - rows, eighth pass, from an empty build
     - 69bc5b9
     - final stage; whole sign-off run
     - +0.29 at global route; -16.2 in sign-off (func SS)
     - -71.6 in sign-off
     - -47.0 in sign-off (shift SS)
     - 0
     - router 0 after 7 iterations (1 h 12 min); sign-off DRC 0
     - 10,084 (final)
     - Eighth pass
   * - rows_eco, eighth pass, ECO stage
     - 69bc5b9
     - ECO detailed routing, stopped by DRT-1231 in its third iteration
     - +20.9 on placement parasitics after the edits
     - 0 after the edits
     - +5.7 after the edits
     - n/a
     - router 2,788 after its first iteration, 2,578 after the second
     - n/a
     - Eighth pass
   * - rows_eco, eighth pass, ECO stage rerun
     - 3c3a7a0
     - ECO with every signal net routed afresh, final stage; whole sign-off run
     - +9.1 in sign-off (func SS)
     - 0
     - +0.1 in sign-off (func FF)
     - n/a
     - router 0 after 7 iterations (1 h 0 min); sign-off DRC 0
     - 10,095 (final)
     - Eighth pass
   * - rows_eco_slew, eighth pass, slew step
     - 3b90f10
     - one SLVT swap in place, final stage; whole sign-off run
     - +9.1 in sign-off (func SS)
     - 0
     - +0.1 in sign-off (func FF)
     - n/a
     - routing of the ECO rerun kept; sign-off DRC 0, SIGNOFF OPEN (mutants alone)
     - 10,095 (final)
     - Eighth pass
   * - rows to rows_eco_slew, ninth pass, one make signoff from a clean checkout
     - ef3c4dc
     - every stage, ECO stage, slew step, final stage; whole sign-off run (3 h 23 min)
     - +2.0 in sign-off (func SS)
     - 0
     - -12.2 in sign-off (shift FF), -10.3 (func FF)
     - 0
     - router 0 after 8 iterations, ECO router 0 after 7; sign-off DRC 0, SIGNOFF FAIL (hold)
     - 10,097 (final)
     - Ninth pass
   * - rows_eco to rows_eco_slew, tenth pass, ECO stage again on the ninth pass's routed database
     - 07d7233
     - sign-off timing of the routed database, ECO stage, slew step, final stage; whole sign-off run
     - +0.3 in sign-off (func SS)
     - 0
     - -1.4 in sign-off (shift FF), +0.0 (func FF)
     - 0
     - ECO router 0; sign-off DRC 0, SIGNOFF FAIL (hold, one endpoint)
     - 10,097 (final)
     - Tenth pass
   * - rows_eco to rows_eco_slew, eleventh pass, release 1.1
     - 1f01b64
     - sign-off timing of the routed database, ECO stage, slew step, final stage; whole sign-off run, own scripts, views
     - +10.2 in sign-off (func SS)
     - 0
     - +2.2 in sign-off (func and shift FF)
     - 0
     - ECO router 0 after 5 iterations; sign-off DRC 0, SIGNOFF OPEN (mutants alone)
     - 10,097 (final)
     - Eleventh pass
   * - rows to rows_eco_slew, twelfth pass, release 1.2, one make signoff from a clean checkout
     - 5fe624a
     - every stage, ECO stage, slew step, final stage; whole sign-off run, own scripts, views (4 h 34 min)
     - +4.9 in sign-off (func SS); -11.3 before the ECO stage
     - 0
     - +2.9 in sign-off (func and shift FF)
     - 0
     - router 0 after 7 iterations, ECO router 0 after 7; sign-off DRC 0, SIGNOFF OPEN (mutants alone)
     - 10,112 (final)
     - Twelfth pass
   * - rows_eco to rows_eco_slew, thirteenth pass, release 1.3, on the twelfth pass's routed database
     - 0fbaa7f
     - sign-off timing of the routed database, ECO stage (hold planned after the swaps, 12 ps margin), slew step, final stage; whole sign-off run, own scripts, views (2 h 30 min)
     - +7.4 in sign-off (func SS)
     - 0
     - +3.3 in sign-off (shift FF), +6.2 (func FF)
     - 0
     - ECO router 0 after 7 iterations; sign-off DRC 0, SIGNOFF OPEN (mutants alone)
     - 10,138 (final)
     - Thirteenth pass
   * - rows_eco to rows_eco_slew, fourteenth pass, release 1.4, on the twelfth pass's routed database
     - c103fdc
     - sign-off timing of the routed database, ECO stage (pin choice over every path, setup target 20 ps after the clock and slew swaps), slew step, final stage; whole sign-off run, own scripts, views (2 h 39 min)
     - +10.3 in sign-off (func SS)
     - 0
     - +8.7 in sign-off (shift FF), +9.0 (func FF)
     - 0
     - ECO router 0 after 7 iterations; sign-off DRC 0, SIGNOFF OPEN (mutants alone)
     - 10,138 (final)
     - Fourteenth pass
   * - rows to rows_eco_slew, fifteenth pass, from an empty build
     - 00eadf1
     - every stage at 14 threads, ECO stage, slew step, final stage; whole sign-off run; stopped on SIGNOFF FAIL (4 h 13 min)
     - +17.2 in sign-off (func SS)
     - 0
     - +9.0 in sign-off (shift FF), +9.9 (func FF)
     - 0
     - router 0 after 7 iterations in routing and in the ECO stage; sign-off routing 1 corner-spacing marker on M4, SIGNOFF FAIL
     - 10,139 (final)
     - Fifteenth pass
   * - rows, sixteenth pass, from an empty build (stopped)
     - 643777a
     - every stage at 14 threads to detailed routing; stopped before the ECO stage (2 h 29 min)
     - n/a
     - n/a
     - n/a
     - 0
     - router 19,765 after the first iteration (fifteenth pass 20,179) and 0 after 7
     - n/a
     - Sixteenth pass
   * - rows_eco_rep16, sixteenth pass, on the fifteenth pass's ECO database
     - 42d024a (flow files)
     - sign-off electrical and routing checks of rows_eco, slew step with the route repair in a patch session, final stage; whole sign-off run without --record
     - +17.1 in sign-off (func SS)
     - 0
     - +9.0 in sign-off (shift FF), +9.9 (func FF)
     - 0
     - patch session 0 after 4 iterations; sign-off routing 10 markers between the rerouted and held nets, SIGNOFF FAIL
     - n/a
     - Sixteenth pass
   * - rows_eco_rep16b, sixteenth pass, on the fifteenth pass's slew-step database
     - driver script outside the flow (not committed)
     - route repair with the named nets' 3,442 neighbours also routed again in the patch session, final stage; sign-off routing check alone
     - n/a
     - n/a
     - n/a
     - 0
     - patch session 0 after 7 iterations; sign-off routing 58 corner-spacing markers, each between a rerouted and a held net
     - n/a
     - Sixteenth pass
   * - rows, seventeenth pass, repaired RTL (stopped)
     - b57cb50
     - placement, stopped in the tree stage
     - -49.5 placed
     - -1,067 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - Seventeenth pass
   * - rows, seventeenth pass (stopped)
     - 5e3b6cf
     - placement, stopped in the tree stage
     - -29.5 placed
     - -54 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - Seventeenth pass
   * - rows, seventeenth pass (stopped by the rtl check)
     - ea683bc
     - clock tree; make stopped at equiv-tree
     - -46.1 placed, -27.1 after the tree's repair
     - -317 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - Seventeenth pass
   * - rows, seventeenth pass (stopped)
     - acb3363
     - placement, stopped in the tree stage
     - -70.6 placed
     - -207 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - Seventeenth pass
   * - rows, seventeenth pass (stopped)
     - 30d1f57
     - placement, stopped in the tree stage
     - -110.3 placed
     - -1,483 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - Seventeenth pass
   * - rows, seventeenth pass (stopped at the end of the session)
     - 3c5aa5f
     - every stage at 14 threads to global routing; detailed routing stopped in its fifth iteration
     - -40.0 placed, +0.55 after the tree's repair, +0.68 at global route
     - -183 placed
     - -44.4 after the tree (before the later hold repair)
     - 0 (710,200 um)
     - router 19,945, 2,199, 1,522 and 43 after four iterations
     - n/a
     - Seventeenth pass
   * - rows_eco_slew, eighteenth pass
     - aa47a19
     - every stage at 14 threads, ECO stage, slew step and the whole sign-off run (SIGNOFF FAIL)
     - -40.0 placed, 0 at global route, +10.25 signed off
     - -183 placed
     - -3.6 at FF (one scan input)
     - 0 (710,200 um)
     - router 0 (ECO stage: seven iterations); sign-off routing, DRC and LVS pass
     - 10,162.5
     - Eighteenth pass
   * - rows_eco_slew, nineteenth pass
     - c3068c7 (checkout 6919162)
     - every stage at 12 threads, ECO stage, slew step and the whole sign-off run (SIGNOFF FAIL)
     - -28.3 placed, +1.35 at global route, -14.2 signed off
     - -43.3 placed, -53.8 signed off
     - +5.1 at FF
     - 0 (710,153 um)
     - router 0 (ECO stage: seven iterations)
     - n/a
     - Nineteenth pass
   * - rows_eco_slew, twentieth pass
     - 9bc6e3d
     - every stage at 14 threads, ECO stage, slew step and the whole sign-off run (SIGNOFF FAIL)
     - -55.6 placed, -4.42 at global route, +19.2 signed off
     - -341.9 placed, 0 signed off
     - -6.1 at FF (one SRAM write data pin)
     - 0 (723,506 um)
     - router 0 (ECO stage: seven iterations); sign-off routing, DRC and LVS pass
     - n/a
     - Twentieth pass
   * - rows, twenty-first pass
     - 915498a
     - every stage to detailed routing at 14 threads; the ECO stage could not finish in the session
     - -157.9 placed, -99.2 after the tree, -16.6 at global route, -19.5 routed (sign-off check)
     - -7,244 placed, -18.9 at global route
     - -37.1 at FF, routed (sign-off check)
     - 0 (712,214 um)
     - router 1 (end-of-line keep-out, M4)
     - n/a
     - Twenty-first pass

The first full pass was stopped in the repair after the clock tree, once the
filler-count fix and the scan-chain fix of the next commits were known; its
placement also showed scan chains broken where SD flops had been stitched twice.
