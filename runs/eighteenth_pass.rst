Eighteenth pass: the repaired RTL through the whole sign-off run
================================================================

The eighteenth pass ran ``make signoff NUM_CORES=14 JOBS=14`` from a clean checkout of
commit aa47a19 (the RTL of commit 3c5aa5f with the VDDA site and the force-off
bounds) into an empty ``build/``, every stage at fourteen threads (12:12 to 16:15 UTC,
4 h 3 min). It is the first layout of the repaired RTL that reached the whole
sign-off run. That run ends SIGNOFF FAIL on three checks, each on one to two nets or
registers that the ECO stage's reroute left: signal slew at FF on the loads of one
net, hold at FF on one scan input, and, in the clock check, the clock arrival of one
port register and the clock pin slew of two registers at TT. Every other check
passes but the mutant bar. ``make signoff`` stopped after the sign-off run, so the
slew step's layout is no release, and release 1.4 stays the current one.

Flow
----

- Placement: WNS -39.95 ps, TNS -182.6 ps, as in the sixth attempt of the seventeenth
  pass (record "Seventeenth pass"). ``make equiv-tree``: ``equiv`` and ``rtl`` pass.
- Global routing: no overflow, 710,200 um, setup repair ending at 0 ps WNS, the same
  figures as the sixth attempt.
- Detailed routing: 19,832, 2,197, 1,549, 44, 4, 4 and 0 violations over seven
  iterations (about 1 h 20 min). The sixth attempt's first four were 19,945, 2,199,
  1,522 and 43, so the router again did not repeat at the same thread count.
- ECO stage: 544 endpoints under the 12 ps hold margin got 576 delay cells, none
  short of setup room. The reroute of every signal net ended at 0 violations after
  seven iterations (19,989, 2,251, 1,338, 34, 14, 14 and 0).
- Slew step: the sign-off ``electrical`` check of the ECO layout failed with 35 pins
  over 320 ps at FF, and the step swapped nothing::

    cqe vt swap: slew 328.2 ps after place7994 (BUFx24_ASAP7_75t_SL), no variant to swap to
    cqe eco slew: 0 drivers swapped

Sign-off
--------

::

  FAIL  electrical   11 of 13 items passed, 152 s
          fail slew/func/FF: 35 pins over; worst _54077_/A2 0.3308 ns (at most 0.32), _54076_/B 0.3308 ns (at most 0.32)
  FAIL  slack        40 of 42 items passed, 160 s
          fail hold/func/FF: -0.003639 ns (at least 0), u_nvme.nsid[26]$_DFF_P_/QN to u_backend.dec_valid[2]$_SDFF_PN0_/SI; 1 of 27313 endpoints miss, by 0.003639 ns in all
  FAIL  clocks       14 of 19 items passed, 780 s
          fail port_skew/func/SS/core_clk: 0.082362 ns (at most 0.05555), u_backend.flash_error_count[0]$_SDFFE_PN0P_/CLK at 0.6486, mean 0.5662; 1 of 1250 port registers over
          fail slew/func/TT: 68.45 ps (at most 60), u_order.start_lba[258]$_DFF_P_/CLK; 2 of 12912 pins over
  PASS  routing      5 of 5 items passed, 755 s
  PASS  ir           3 of 3 items passed, 902 s
  PASS  drc          3 of 3 items passed, 928 s
  OPEN  mutants      1 of 2 items passed, 1056 s
  SIGNOFF FAIL cqe (not signed off): 25 passed; failed: slack, clocks, electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The shift mode fails the same slew, hold and clock pin slew items. The port skew
misses at TT (67.1 ps) and FF (56.9 ps) as well.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4 (fourteenth pass)
     - eighteenth pass
   * - setup, func, SS
     - +10.3 ps
     - +10.25 ps
   * - hold, func, SS / TT / FF
     - +17.4 / +14.4 / +9.0 ps
     - +22.8 / +12.1 / **-3.6** ps
   * - port registers against the mean clock arrival, SS
     - 41.3 ps
     - **82.4 ps** (limit 55.6 ps)
   * - clock pin slew at TT
     - 57.5 ps
     - **68.45 ps** (limit 60 ps)
   * - signal slew, worst corner
     - 306.0 ps at SS
     - **330.8 ps at FF** (296.5 ps at SS on the same net)
   * - static IR drop, VSS / VDD
     - 1.95% / 1.85%
     - 1.96% / 1.87% (13.7 / 13.1 mV)
   * - drop at the PHY's VDD and VSS pins (``make phy-ir``)
     - 6.16 / 5.34 mV
     - 6.38 / 5.62 mV
   * - idle standard-cell power (``make idle-power``)
     - 6.4% (0.77 of 12.07 mW)
     - 6.3% (0.77 of 12.23 mW)
   * - cell area, wire
     - 10,138.3 um2
     - 10,162.5 um2, 579,790 um
   * - routing, DRC, LVS, equiv, rtl, gatesim, bench, coverage
     - pass
     - pass (gatesim 24 of 24, bench 16 of 16 items)
   * - mutants
     - 25 of 30, 18 of 20 control
     - 25 of 30, 19 of 20 control, the same five survivors (``tool:`` row)

The ``ir`` check gives VDDA 0.00%: the PHY view draws no current from VDDA, so the
strap's drop is not measured by it. The strap is in the layout and the ``grid`` and
``lvs`` checks pass with it.

The three misses
----------------

- Signal slew. ``net7993`` carries the completion port's data-register load enable
  from ``cq_ready`` to 121 loads (NAND2 and OA21 inputs in a 14 x 8 um box), driven by
  ``place7994``, a BUFx24 that the ECO stage had already swapped to SLVT. Its
  driver's slew is 18 ps at FF and 31 ps at SS, and the far loads see 331 ps at FF
  (297 ps at SS, where the pins' capacitance is lower). The total capacitance is 75
  to 124 fF, only 15 fF of it wire, so the slew comes from the resistance of a wire
  strung through its loads. No swap or size in place reaches it. The net needs to
  be split behind buffers near its loads.
- Hold. ``u_backend.dec_valid[2]`` takes its scan input from ``u_nvme.nsid[26]``
  through one HB1 that the ECO stage placed, and the capture clock (the port
  register tree, 375 ps at FF) comes 78 ps after the launch clock (a synthesis clock
  gate's branch). It misses by 3.6 ps at FF with 824 ps of setup room.
- Clocks. ``u_backend.flash_error_count[0]`` hangs on ``clkbuf_leaf_62`` of the
  port register tree, whose delay at SS is 89 ps for 7 fF (its parent drives 31 fF
  with a 54 ps slew), so its clock arrives 82 ps after the mean of the 1,250 port
  registers. ``u_order.start_lba[258]`` is clocked by ``clkbuf_3_3_0__49123_``, a BUFx8
  that the ECO stage swapped to SLVT for 89 ps of slew at SS, whose seven loads
  span 50 um from x = 134 to 184 um.

Figures of the known risks (``make risk-figures`` on this run)
---------------------------------------------------------------

::

  compare stage, setup SS                          15.0 ps  u_order.entry_aborted[11]$_SDFFE_PN0P_/QN -> u_order.rel_status[0]$_SDFF_PP0_/D (4197 paths)
  PHY transmit, setup SS                          967.8 ps  u_mode.sd_stop$_SDFFE_PN0P_/QN -> u_phy/tx_cmd_oe (9 paths)
  PHY transmit, hold FF                            16.0 ps  u_sd.u_dat.tx_dat[1]$_SDFF_PP1_/QN -> u_phy/tx_dat[1] (7 paths)
  PHY receive, hold FF                             42.4 ps  u_phy/rx_cmd -> u_sd.u_cmd.rx_cmd_q$_DFF_P_/D (5 paths)
  PHY pin access                               0 of 0 router markers within 5 um of the PHY

Force-off bounds
----------------

An OpenROAD session with the sign-off run's SS parasitics and libraries and the
functional SDC (``report_checks`` from each source to each transmit enable) reads,
against the 2.0 ns bound less the PHY's 550 ps setup:

.. list-table::
   :header-rows: 1

   * - path
     - arrival
     - slack
   * - ``sd_rst_n`` pin to ``u_phy/tx_cmd_oe``
     - 468.1 ps
     - +981.9 ps
   * - ``sd_stop`` to ``u_phy/tx_cmd_oe``
     - 482.2 ps
     - +967.8 ps
   * - ``sd_rst_n`` pin to ``u_phy/tx_dat_oe``
     - 416.9 ps
     - +1,033.1 ps
   * - ``sd_stop`` to ``u_phy/tx_dat_oe``
     - 437.2 ps
     - +1,012.8 ps

The sign-off ``slack`` check holds the same bounds, and none of its misses is on
these paths.

What was not run
----------------

``make signoff`` stops at a SIGNOFF FAIL, so ``make slvt``, ``make scan-flush``, the
hand-off views and their check did not run on this layout. ``make phy-ir``,
``make risk-figures`` and ``make idle-power`` were run by hand on it. No
``--record`` figures are kept from this run (``runs/signoff.csv`` stays that of
release 1.4).

Mutant survivors and the testbench's process order
---------------------------------------------------

The five survivors and the control survivor were traced again on the RTL of commit
3c5aa5f, each as an RTL edit that matches the change in the command's mutated
netlist, against the unmutated design in the same build: every output port of
``cqe`` at both edges of each clock, over all twelve runs. A planted change of
``scan_out`` that the testbench does not judge showed up in the comparison at the
one edge where it was made.

.. list-table::
   :header-rows: 1

   * - survivor
     - runs with equal traces
     - first difference
   * - 12, tag 255's search term
     - 12 of 12
     - none
   * - 21, wake register stuck at 1
     - 1 of 12
     - core edge 50: the readies rise about four cycles sooner in short wakes
   * - 27, transmit crossing's read-side state
     - 11 of 12
     - resets run: ``sdd_tx_ready`` falls sooner after the second SD reset
   * - 28, cut term of the receive drop flag
     - 12 of 12
     - none (the RTL assertion on the drop flag fails on it)
   * - 29, free-list bit 213
     - 12 of 12
     - none
   * - 104, free-list bit 151 (control)
     - 12 of 12
     - none

The same traces showed that a build without the RTL assertions, as the mutant check
builds it, gave other port traces than the testbench's own build in the
``sd_queue`` and ``abort`` runs (first at 93,285 ns, ``sdd_tx_ready``), though both
passed. The DMA neighbor and the flash ports were two processes on the same
``core_clk`` edge that read and write the same task records, and the two builds
ordered them differently, so SD reads started one cycle apart. Commit 96d7aba runs
the DMA neighbor inside the flash ports' process, ahead of them. Both builds then
give equal traces in all twelve runs, equal to the earlier build with assertions.
The mutants-only run on that commit gives the same 25 of 30 and 19 of 20::

  PASS  bench        16 of 16 items passed, 149 s
  PASS  coverage     3 of 3 items passed, 151 s
  OPEN  mutants      1 of 2 items passed, 744 s

A fix stage on the final layout, tried
--------------------------------------

``flow/eco_fix.tcl`` (``make eco-fix`` and ``make eco-fix-final``, variant
``rows_eco_slew_fix``) reads the slew step's layout with the whole sign-off run's
parasitics, slacks and slew reports. It splits each net that the ``electrical`` check
found over the slew limit into groups of at most 32 loads behind a BUFx8 in SLVT at
each group's center, gives the hold misses under 5 ps the ECO stage's delay cells,
legalizes only the new cells, and routes only the nets that it changed, with the
router started on the routed database. On this pass's layout::

  cqe eco fix: 35 pins over the slew limit on 1 nets
  cqe eco fix: split net7993, 31 loads behind cqe_fix_split_0_ at 99.30 37.78 um
  cqe eco: sign-off hold u_backend.dec_valid[2]$_SDFF_PN0_/SI needs FF 8.639 ps, 1 cells at u_backend.dec_valid[2]$_SDFF_PN0_/SI, setup room 823.6 ps
  cqe eco fix: 5 cells added
  cqe eco fix: wires of 7 nets taken out

The router's first iteration counted 2,059 markers over the die, nearly all on
kept wires that the sign-off routing check passes, and its second iteration had
lowered that to 2,052 after 19 minutes at 8 threads, so that run was stopped. A
second run ended the router after its first iteration (``ECO_FIX_END_ITERATION=0``,
14 threads, 23 min). Sign-off checks of that layout (``--only
slack,electrical,clocks,routing,drc,lvs``)::

  FAIL  lvs          6 of 7 items passed, 137 s
          fail shorts: 4 shorts: net7993 to u_complete.g_stage[1].u_ram.rdata[12], _03669_ to _20963_ to cqe_fix_split_3_net20661, _15357_ to cqe_fix_split_2_net20660, _20995_ to cqe_fix_split_0_net20658
  PASS  electrical   13 of 13 items passed, 142 s
  PASS  slack        42 of 42 items passed, 144 s
  PASS  drc          3 of 3 items passed, 449 s
  FAIL  routing      3 of 9 items passed, 671 s
  FAIL  clocks       14 of 19 items passed, 775 s
  figures: wire_length_um=5.7981e+05 period_ns=1.111 setup_slack_ns=0.010245 hold_slack_ns=0.008004

The split and the delay cell mend slew and hold (hold +8.0 ps, setup unchanged at
+10.2 ps), but one router iteration leaves ten markers, four of them shorts, all
between the changed nets and their neighbours. The stage does not yet mend the two
clock misses. It is not part of ``make signoff``.
