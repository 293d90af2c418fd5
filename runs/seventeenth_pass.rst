Seventeenth pass: the repaired RTL, the VDDA site and the force-off bound
==========================================================================

The seventeenth pass lays out the RTL after the repairs of the SD front end, the
ordering table, reset entry and the crossing FIFOs, with the new VDDA bump site in
the grid and the 2.0 ns bound on the transmit gate's force-off paths in the
constraints. Each attempt was ``make signoff NUM_CORES=14 JOBS=14`` from a clean
checkout into an empty ``build/``. Five attempts stopped early on faults that they
showed, each mended before the next. The sixth had not reached the ECO stage when
the session had to end, so this pass has no signed-off layout and release 1.4
stays the current one.

What changed
------------

- RTL (commits 780583b, b57cb50, 9b087e1, acb3363, 30d1f57, 3c5aa5f): the CRC status token
  one clock earlier, aborted SD reads that issue all of their blocks or none, a
  counted drop of a cut read's beats, the overlap compare wrapped modulo 2^40, port
  readies and valids masked with the synchronized reset, ``sd_off`` from the one
  flop ``sd_stop``, no reset term in the crossing FIFOs' push and pop enables, the
  held register of the ordering table still on held edges, and the two fixes found
  by the attempts below.
- Grid (commit e498fe3): the PHY view's VDDA pin on the PHY's center line, an M9
  strap from it to a VDDA bump between the bump rows, and the VDD and VSS mesh kept
  2 um clear of the strap only.
- Constraints (commits e498fe3 and ea683bc): 2.0 ns from the ``sd_rst_n`` pin,
  through the clear arc of the SD synchronizer's last stage, and from the
  ``core_clk`` launch of ``sd_off`` to the PHY's ``tx_cmd_oe`` and ``tx_dat_oe``;
  clear and preset arcs timed, with those of the core and register synchronizers
  cut so that their pins keep their old bounds.

Floorplan trial of the VDDA site
--------------------------------

On a floorplan of the earlier RTL with the new grid, the M9 straps near the PHY
read::

  VSS M9 118.76 2.151 120.36 159.849
  VSS M9 124.16 2.151 125.76 159.849
  VSS M9 129.56 2.151 131.16 159.849
  VDD M9 110.66 48.16 112.26 159.849
  VSS M9 113.36 48.16 114.96 159.849
  VSS M9 107.96 48.16 109.56 159.849
  VDDA M9 111.016 4.16 113.016 45.16

The VSS bump over the PHY (x 116.516 to 132.516 um) has its three VSS straps back,
against one before, and the straps next to the VDDA strap start 2 um above its top.
On that floorplan (ideal clocks, no wires) the force-off paths met 2.0 ns with
1,258 ps (``sd_rst_n``) and 1,248 ps (then ``mode_pcie`` through the OR) to spare,
after the PHY's 550 ps setup (0.5 ns with the macro derate). On the placed database
of 72cc876 the figures were 1,251 ps and 1,296 ps (``sd_stop``).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - commit
     - stopped
     - what it showed
     - mend
   * - b57cb50
     - by hand in the tree stage
     - The gate-hold check, written meanwhile, failed in all 12 runs on
       ``u_order.held_*``. Placement: WNS -49.5 ps, TNS -1,067 ps, worst path
       ``core_rst_n`` through the clear arc of the core synchronizer and a chain of
       reset buffers to ``u_context.free_list[136]`` under the pin's one-period bound.
     - 9b087e1 (held register), 5e3b6cf (reset pins bounded to their synchronizers)
   * - 5e3b6cf
     - by hand in the tree stage
     - Placement WNS -29.5 ps, TNS -54 ps. CI's early run on the placed database of
       72cc876 failed ``sdc`` and ``constrained``: the reset ports were timed
       against a clock for setup with hold cut, and had no input budget.
     - ea683bc (pins keep their one-period bound; the core and register
       synchronizers' clear arcs cut)
   * - ea683bc
     - by ``make``, ``equiv-tree``
     - Placement WNS -46.1 ps (``u_order.entry_valid[28]`` to
       ``u_order.disp_above[30]``). Tree stage repair ended at -27.1 ps; with the
       SDC's reference pins on placement parasitics, the masked ``sq_ready`` path
       from the core synchronizer had +28.4 ps. The ``rtl`` check failed:
       ``token_shift_q[1]`` of ``cqe_sd_dat`` only ever loaded 1 and synthesis made
       it a constant.
     - acb3363 (two shift stages); a ``[[retimed]]`` entry could not serve, since the
       check's random cycles never move the SD front end
   * - acb3363
     - by hand in the tree stage
     - The ``rtl`` check passed on the floorplan database, and ``gatesim`` (24 of 24)
       and ``crossings`` passed on it. Placement WNS -70.6 ps, ``sdd_tx_valid`` to
       ``u_clocks.wake_q``: the counted drop had put the input into the busy flag,
       against the rule that the gate enable comes from flops.
     - 30d1f57 (the busy flag takes the drop flag's next state with no beat taken)
   * - 30d1f57
     - by hand in the tree stage
     - Placement WNS -110.3 ps, TNS -1,483 ps, on the dispatch path
       (``u_order.entry_valid[32]`` to ``u_order.disp_above[26]``). The held
       register's new enable of 9b087e1 had put the 35-entry candidate OR on the
       enables of every held field.
     - 3c5aa5f (the empty held register waits on the registered ``core_idle``)
   * - 3c5aa5f
     - at the end of the session
     - see below
     - none yet

Checks on the RTL of 3c5aa5f
----------------------------

::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 47 s
  figures: bench_task_interval_cycles=4 bench_port_interval_cycles=1 bench_latency_cycles=6
  GATE CHECK PASS 12 runs

The STA search from every input to ``wake_q`` on the synthesized netlist finds
``sdd_tx_valid`` on acb3363 and nothing on 30d1f57. It is now ``make check-wake``,
in CI. Coverage and mutants were last
run on commit 6f94184 (coverage passes; mutants 25 of 30 and 19 of 20 in control
logic, the same five survivors as before), before the token and busy-flag changes
of acb3363 and 30d1f57.

The sixth attempt
-----------------

``make signoff`` at 3c5aa5f from 09:55 UTC, every stage at 14 threads:

- Placement 8 min: WNS -40.0 ps, TNS -183 ps, worst ``sdd_tx_valid`` to
  ``u_sdlink.tx_ready_q`` (an input port path). Tree stage 12.5 min, its setup
  repair ending at +0.55 ps; hold after the tree -44.4 ps (repaired later in the
  flow, as in earlier passes).
- ``make equiv-tree`` on the tree stage's database: ``equiv`` and ``rtl`` pass.
- Global routing: no overflow (M2 to M4 at 45.1%, 42.8% and 44.2%), 710,200 um of
  wire (fifteenth pass 700,450 um); setup repair ending at +0.68 ps.
- Detailed routing from about 10:45 UTC: 19,945, 2,199, 1,522 and 43 violations
  after its first four iterations (fifteenth pass: 20,179, 2,309, 1,439 and 28),
  579,364 um of wire. It was stopped at 11:48 UTC in the fifth iteration, when the
  session had to end; the stages up to global routing are stamped.

What was not run
----------------

No attempt reached the ECO stage. Routing, DRC, LVS, IR drop (so the effect of the
VDDA strap's cut on the VDD and VSS drops), the sign-off timing of the force-off
paths on a routed layout, idle power, the hand-off views and the whole sign-off run
of the repaired RTL are all still to come.
