Eighth pass: the whole flow from an empty build, the ECO stage and the release run
=================================================================================

The eighth pass ran ``make signoff`` on a fresh checkout of commit 69bc5b9 into an
empty ``build/``, with the tree stage at eight threads and every later stage at
fourteen (``make cts NUM_CORES=8``, then ``make signoff NUM_CORES=14 JOBS=14``). No
stage was taken from an earlier cache. The bench and the documents changed while
the flow ran (commits b5db0fb to deaf979, none of them a flow input), and the sign-off
run read the bench of its own commit.

Flow to detailed routing
------------------------

The stages repeated the seventh pass up to global routing: equiv and rtl passed on
the tree stage's database, global routing ended with no overflow, and its setup
repair ended at +0.29 ps, as before. Detailed routing took out the same 188 supply
stacks at macro pin edges and ended with no violation after seven iterations::

  iteration     0      1      2    3   4   5   6
  violations 20,773  2,121  1,418  20   4   4   0

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
   * - synthesis
     - 1 min 45 s
   * - floorplan
     - 1 min 19 s
   * - placement
     - 6 min 39 s
   * - clock tree (eight threads)
     - 19 min 54 s
   * - global route with its repair
     - 22 min 12 s
   * - detailed routing
     - 1 h 12 min (peak 33.2 GB)

Sign-off timing on the routed database
--------------------------------------

``make eco-timing`` ran the sign-off command's timing check on the routed database
(``signoff run --only slack -D layout=rows -D stage=5_route``). It gives the ECO stage
its per-endpoint hold slacks:

.. list-table::
   :header-rows: 1

   * - item
     - slack
     - worst path
   * - setup, func, SS
     - -16.2 ps (11 endpoints)
     - ``u_order.entry_valid[32]`` to ``u_order.held_lba[4]``
   * - hold, func, SS / TT / FF
     - -43.8 / -39.8 / -33.1 ps (4 / 4 / 22 endpoints)
     - ``fl_req_ready[2]`` to ``u_backend.g_port[2].o_valid``
   * - hold, shift, SS / TT / FF
     - -47.0 / -43.1 / -40.8 ps (17 / 27 / 37 endpoints)
     - ``fl_req_ready[2]`` to ``o_valid``, and ``u_rx_fifo.wr_ack_q`` to its
       synchronizer's first stage

The ECO stage, first run
------------------------

The ECO stage (commit 69bc5b9) read the sign-off run's parasitics and reproduced its
setup figure. It then made these edits:

- it swapped 90 cells to SLVT on the setup paths, and four clock leaf buffers;
- it planned 137 delay cells for 113 hold endpoints under 8 ps, four of which
  (``u_nvme.desc_blocks[1..4]``) had less setup room than their cells need;
- its own sweep added 12 more cells;
- ``repair_design`` buffered five nets.

On placement parasitics it then ended at +20.9 ps setup and +5.7 ps hold.

Two faults showed:

- ``repair_design`` left net ``_18227_`` over the limit: 430 ps on the extracted
  parasitics and 483 ps on placement's. There an ``INVx1`` drives five loads, one of
  them 180 um away. The resizer does not try a stronger driver for a load's slew,
  and the other nets over the limit hang on ``SDFHx1`` outputs, which have no
  threshold-voltage variant to swap to.
- Detailed routing of the changed nets stopped in its third iteration, with 2,578
  violations left::

    [ERROR DRT-1231] Pin u_rx_fifo.storage_q\[1\]\[62\]$_DFF_P_/SI does not have access point

An edit-only copy of the same stage showed that neither that flop nor any cell
within 3 um of it had changed. The incremental route also saved no time, since each
of its iterations went over the whole die in about 22 minutes. The stage also
reported that it took out no wires of changed nets: the incremental global route
had already taken them out.

The stage now does two things differently:

- it steps up the drive strength of every driver whose net has a pin over 305 ps on
  the extracted parasitics (``flow/eco_slew_size.tcl``). On the routed database
  this left one net of fourteen over, a driver that has no stronger cell (323 ps,
  which the SLVT swap before it covers);
- it takes out every signal wire and routes again from the updated guides.

Sign-off of the routed layout before the ECO stage
--------------------------------------------------

The ECO stage had stopped, so the finishing stages ran on the routed database
(``make final``), the bump feed points were written again from it
(``scripts/bump_sources.tcl``, commit 49b4563), and the whole sign-off run judged
it: ``signoff run signoff/cqe.toml --record -D layout=rows -j 12``. It took 14 min
and ended SIGNOFF FAIL with 22 checks passed::

  SIGNOFF FAIL cqe (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks; open: mutants, electrical

Routing, DRC and LVS failed only on their pending rows, which no longer had a miss
under them: the router left no violation, the deck found none (``drc_violations``
0), and LVS traced every net. Those rows and the rows of port skew and output hold
are gone from ``signoff/pending``, and the others carry this run's figures.

.. list-table::
   :header-rows: 1

   * - check
     - fifth pass (commit 531338c)
     - eighth pass, routed layout
   * - setup, func, SS
     - -21.8 ps (16 endpoints)
     - -16.2 ps (11 endpoints, TNS -71.6 ps)
   * - hold, func, SS / TT / FF
     - -134.9 / -100.0 / -73.5 ps
     - -43.8 / -39.8 / -33.1 ps
   * - hold, shift, SS / TT / FF
     - -656.1 / -463.7 / -351.2 ps
     - -47.0 / -43.1 / -40.8 ps
   * - port registers against the mean clock arrival, func SS
     - 87.4 ps (34 over)
     - 34.2 ps, none over 55.6 ps
   * - clock pin slew at TT
     - 139.9 ps (43 pins)
     - 61.7 ps (5 pins)
   * - signal slew at SS
     - 1.4 ns
     - 430.5 ps (32 pins); TT and FF pass
   * - router violations, DRC markers, LVS shorts
     - 2,549, 165, 88
     - 0, 0, 0
   * - static IR drop
     - 6.35%
     - 1.96% (13.7 mV)
   * - mutants
     - 24 of 30
     - 25 of 30 (bar 26), 18 of 20 control

The project's own scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make slvt``
     - SLVT share 5.5% of 68,584 cells (limit 32%)
   * - ``make scan-flush``
     - SCAN FLUSH PASS, every chain shifts (8 chains)
   * - ``make idle-power POWER_LAYOUT=rows``
     - idle ratio 6.3%, 0.76 of 12.13 mW of standard-cell power (limit 15%)
   * - ``make phy-ir``
     - VDD 6.15 mV, VSS 5.34 mV at the PHY's pins (limit 14 mV)
   * - ``make write-views check-handoff-faults``
     - 31 of 31 items; the check fails on each of its three damaged copies
   * - ``make risk-figures``
     - compare stage -16.2 ps at SS, PHY transmit hold -22.8 ps at FF (see the
       specification, Known risks)

The ECO stage, second run
-------------------------

The second run (commit 3c3a7a0) made the same edits as the first, and the new step
stepped up twelve drivers, ten ``SDFHx1`` to ``SDFHx2`` and two ``INVx1`` to
``INVx2``. On the extracted parasitics that left no net over 305 ps (``_18227_``
went from 430.5 to 271.0 ps). It then took out the wires of all 68,657 signal nets
and routed again. Detailed routing ended with no violation after seven iterations,
in 1 h 0 min (peak 34.7 GB), and found 0 antenna violations::

  iteration     0      1      2    3   4   5   6
  violations 20,775  2,237  1,436  34   1   1   0

The whole sign-off run on this layout (variant ``rows_eco``, run at commit 557c0fc)
ended SIGNOFF FAIL. Setup, hold and clock pin slew
failed only on their own pending rows, which no longer had a miss under them. One
electrical item was left: 15 scan-enable pins of ``u_order`` at up to 331.4 ps at SS,
all on ``net9243``, one branch of the ``scan_en`` tree (``place9244``,
``BUFx6f_ASAP7_75t_L``, 57 pins). The fresh routing had lengthened that branch. TT
and FF stayed within the limit.

.. list-table::
   :header-rows: 1

   * - check
     - routed layout (``rows``)
     - ECO layout (``rows_eco``)
   * - setup, func, SS
     - -16.2 ps (11 endpoints)
     - +9.1 ps
   * - hold, func, SS / TT / FF
     - -43.8 / -39.8 / -33.1 ps
     - +12.8 / +11.8 / +0.1 ps
   * - hold, shift, SS / TT / FF
     - -47.0 / -43.1 / -40.8 ps
     - +12.7 / +9.6 / +1.9 ps
   * - clock pin slew at TT
     - 61.7 ps (5 pins)
     - 56.2 ps
   * - signal slew at SS
     - 430.5 ps (32 pins)
     - 331.4 ps (15 pins, one net)
   * - port registers against the mean arrival, func SS
     - 34.2 ps
     - 34.0 ps
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - placed cells, standard-cell area
     - 68,584, 10,084 um2
     - 68,743, 10,095 um2

The tightest hold paths are now at FF, ``u_sd.u_dat.tx_dat[3]`` to the PHY's
``tx_dat[3]`` (+0.1 ps) in func and a scan path into ``u_order.releasing[11]``
(+1.9 ps) in shift.

Slew step
---------

``scan_en`` is held constant in both modes, so the nets of its tree carry no timed
path, and a stronger driver on it moves no slack. The slew step
(``flow/eco_slew.tcl``, ``make eco-slew``) reads the parasitics of a sign-off
electrical check on the ECO layout (``make eco-slew-timing``). It swaps every driver
of a net with a pin over 305 ps to its SLVT variant in place, so no wire changes,
and the finishing stages extract the layout again. On this layout it swapped
``place9244`` to ``BUFx6f_ASAP7_75t_SL``, and the timer then reported no pin over
the limit. Worst setup and hold were unchanged (+9.14 and +0.14 ps on that
session's timing). ``make signoff`` now runs this step after the ECO stage, and the
sign-off configuration judges its variant ``rows_eco_slew``.

Release run
-----------

The bump feed points were written again from the final layout (no change), and the
whole sign-off run judged the slew step's layout (``signoff run signoff/cqe.toml
--record -j 14``, variant ``rows_eco_slew``, run at commit a1cfdc6). With only the
mutant row left in ``signoff/pending``, it took 14 min and ended::

  SIGNOFF OPEN cqe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - item
     - final layout
   * - setup, func SS / shift SS
     - +9.1 ps / +6.63 ns
   * - hold, func SS / TT / FF
     - +12.8 / +11.8 / +0.1 ps
   * - hold, shift SS / TT / FF
     - +12.7 / +9.6 / +1.9 ps
   * - signal slew at SS
     - 319.5 ps (``u_order.releasing[14]/SE``), limit 320 ps
   * - clock pin slew at TT
     - 56.2 ps, limit 60 ps
   * - port registers against the mean arrival, func SS
     - 34.0 ps, limit 55.6 ps
   * - IR drop, VSS / VDD
     - 1.96% / 1.86%
   * - router violations, DRC markers, LVS shorts and opens
     - 0, 0, 0 and 0
   * - mutants
     - 25 of 30 (bar 26), 18 of 20 control; open under the ``tool:`` row

The project's own scripts on the final layout:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make slvt``
     - SLVT share 5.7% of 68,743 cells (limit 32%)
   * - ``make scan-flush``
     - SCAN FLUSH PASS, every chain shifts (8 chains)
   * - ``make idle-power``
     - idle ratio 6.3%, 0.77 of 12.14 mW of standard-cell power on the bench's idle
       run (limit 15%)
   * - ``make phy-ir``
     - VDD 6.15 mV, VSS 5.34 mV at the PHY's pins (limit 14 mV)

The hand-off views were written from the final layout and its sign-off parasitics
(``make write-views``), and ``make check-handoff-faults`` passed 31 of 31 items and
failed as expected on each of its three damaged copies. ``make risk-figures`` on
the release run gives the specification's Known risks. The compare stage now has
+12.9 ps at SS, and PHY transmit hold at FF has +0.1 ps.

``make ci`` on a fresh clone of commit 21bf706 with an empty home folder passed in
13 min 51 s at four jobs, with the mutant check open under its row as in the
release run.

What failed or was not run
--------------------------

- The mutant bar: 25 of 30 against 26. It stays open under its ``tool:`` row, and
  no new test was found that a port or a specified figure can judge.
- ``make signoff`` did not run unbroken. Its ECO stage stopped (DRT-1231), and the
  ECO rerun, the slew step and the release run were then started by their own
  targets. The stages up to detailed routing were not rebuilt after the ECO
  changes, since their inputs did not change. A whole clean run was not repeated.
- The first ECO run's layout was never finished or signed off, since it has no
  routed database.
- The PHY owner's acceptance of the PHY views lies outside this repository.
