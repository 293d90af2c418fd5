Eleventh pass: release 1.1
==========================

The eleventh pass ran ``make signoff NUM_CORES=14 JOBS=14`` at commit 1f01b64 in the
build folder of the ninth pass, as the tenth did. The content stamps kept every
stage up to detailed routing, which the ninth pass had built by ``make signoff``
from a clean checkout of commit ef3c4dc into an empty ``build/``. The run redid the
sign-off timing of the routed database, the ECO stage with the pin choice of commit
1f01b64 and the delay table of commit 18fbdce, the slew step, the finishing stages,
the whole sign-off run, the project's own scripts and the hand-off views (18:12 to
20:40 UTC). The whole sign-off run ends SIGNOFF OPEN with only the mutant bar open,
and this layout is release 1.1.

ECO stage
---------

Every ``o_valid`` endpoint of the flash ports and ``u_nvme.opcode_bad`` took its
cells on its D pin, and the PHY's ``tx_dat[3]`` two cells::

  cqe eco: sign-off hold u_backend.g_port[1].o_valid$_SDFF_PN0_/D needs SS 39.08 TT 37.703 FF 33.806 ps, 2 cells at u_backend.g_port[1].o_valid$_SDFF_PN0_/D, setup room 208.5 ps
  cqe eco: sign-off hold u_phy/tx_dat[3] needs FF 18.791 ps, 2 cells at u_phy/tx_dat[3], setup room 3589.2 ps
  cqe eco: sign-off hold, 154 endpoints under 8 ps, 186 delay cells, 1 short of their need for setup room

It routed again to no violation after five iterations (20,893, 2,173, 1,401, 10,
0). The slew step swapped one driver (``place7303`` to SLVT).

Sign-off
--------

::

  PASS  slack        42 of 42 items passed, 174 s
  OPEN  mutants      1 of 2 items passed, 1000 s
  SIGNOFF OPEN cqe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (eighth pass)
     - tenth pass
     - release 1.1 (eleventh pass)
   * - setup, func, SS
     - +9.1 ps
     - +0.3 ps
     - +10.2 ps (``u_order.entry_valid[8]`` to ``u_order.held_lba[29]``)
   * - hold, func, SS / TT / FF
     - +12.8 / +11.8 / +0.1 ps
     - +11.7 / +7.9 / +0.0 ps
     - +12.9 / +11.1 / +2.2 ps
   * - hold, shift, SS / TT / FF
     - +12.7 / +9.6 / +1.9 ps
     - +10.6 / +6.0 / -1.4 ps
     - +11.7 / +11.1 / +2.2 ps
   * - hold at the PHY's transmit pins, FF
     - +0.1 ps (``tx_dat[3]``)
     - +0.0 ps (``tx_dat[3]``)
     - +6.0 ps (``tx_cmd``), ``tx_dat[3]`` +12.0 ps
   * - clock pin slew at TT
     - 56.2 ps
     - 56.2 ps
     - 56.6 ps
   * - port registers against the mean clock arrival, SS
     - 34.0 ps
     - 33.6 ps
     - 33.2 ps
   * - signal slew at SS
     - 319.5 ps
     - 309.8 ps
     - 304.7 ps
   * - static IR drop, VSS / VDD
     - 1.96% / 1.86%
     - 1.96% / 1.86%
     - 1.96% / 1.86%
   * - routing, DRC, LVS, equiv, rtl, gatesim, bench, coverage
     - pass
     - pass
     - pass (coverage 99.1% / 99.0%, gatesim 24 of 24)
   * - mutants
     - 25 of 30 (``tool:`` row)
     - 25 of 30
     - 25 of 30, 18 of 20 control, the same survivors (``tool:`` row)

The tightest hold path is the scan path into ``u_order.releasing[11]`` (+2.2 ps at
FF in both modes, from ``u_context.g_bank[0].u_ram.in_wdata_q[56]``), which the
ECO stage did not plan because it had more than the 8 ps margin at the routed
database.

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
     - 5.7% of 68,782 cells
   * - ``make scan-flush``
     - every chain
     - 8 of 8 chains (SCAN FLUSH PASS)
   * - ``make idle-power``, bench's idle run
     - 15%
     - 6.3% (0.768 of 12.14 mW)
   * - ``make phy-ir``
     - 14 mV
     - VDD 6.15 mV, VSS 5.34 mV
   * - ``make write-views check-handoff-faults``
     - every item
     - 31 of 31 at each of SS, TT and FF; each of the four damaged copies fails

::

  PASS check-handoff fails on handoff_fast_view_slow at FF: FAIL cq_data[0] clock to output from core_clk: 817.7 ps in the model, 436.5 in the block, 381.2 ps apart (at most 50.4)

The layout picture of the README was drawn from this layout (``make picture-layout``
with ``LAYOUT_DB`` set to the variant's ``6_final.odb``). The specification's
known-risk figures were not made again (``make risk-figures``), so they stay those
of release 1.0.

What this pass does not show
----------------------------

- The stages before the ECO stage were not rebuilt at commit 1f01b64. Their inputs
  did not change since the ninth pass, and their stamps matched, so make kept them.
  A ``make signoff`` from a clean checkout of the release commit has not been run;
  detailed routing does not repeat exactly at fourteen threads, so such a run gives
  another routed database for the ECO stage.
- The hold margin left at the PHY's pins (+6.0 ps at ``tx_cmd``) and at
  ``u_order.releasing[11]`` (+2.2 ps) comes from one routed database.
