Twentieth pass: the layout with every repair and the SRAMs' own M5 straps
=======================================================================

The twentieth pass ran ``make signoff NUM_CORES=14 JOBS=14`` from a clean checkout of
commit 9bc6e3d into an empty ``build/`` (01:55 UTC on). Against the nineteenth pass it
changes two things, one for each check that failed there:

- RTL (commit 5c7130d): ``cqe_nvme`` registers the block count of an entry as sent
  (``desc_count``) and the result of the range check as a flag (``desc_bad``), and masks
  the count after the register. The nineteenth pass missed setup by 14.2 ps at SS on
  ``sq_data[6]`` through that range check and the count's mux into the five bits of
  ``u_nvme.desc_blocks``.
- Supply grid (commit 9bc6e3d): each SRAM has M5 straps of its own, a pair every 2.7 um
  from 1 um past its west edge, in place of the core's 5.4 um straps over it.

Cause of the nineteenth pass's IR drop
--------------------------------------

The power figures of the two passes are equal (108.3 against 107.9 mW; each staging
register file 5.76 mW in both). The floorplan script places the staging pair halfway
between the PHY keep-out and the port queues, so the larger cell area of the execute
queue moved it 1.296 um east. An openroad query of the supply wires over each macro
(the final databases of both passes) gives::

  eighteenth pass  u_complete.g_stage[0]  x 142.236  M5 VDD 142.992 148.392   M4-M5 vias VDD 36, VSS 38
  nineteenth pass  u_complete.g_stage[0]  x 143.532  M5 VDD 148.392           M4-M5 vias VDD 18, VSS 19

A register file's M4 supply pins span 8.17 um, and the core's M5 pairs are 5.4 um
apart, so a register file meets one or two pairs as its place falls; at 143.532 um the
western pair fell just outside it. In the drop maps of the eighteenth pass the cells
next to the macros sit at 4 to 5 mV on VSS and the macros at 10 to 14 mV, so most of a
macro's drop lies in its own M4 pins, the M4-M5 vias and the M5 straps. The port queues
had one or two pairs in both passes too.

With the SRAM grid's own straps a pdngen trial on the nineteenth pass's floorplan, and
this pass's floorplan, give three pairs over every register file and six over every
RAM, with 54 to 57 M4-M5 vias per supply at each staging register file and 132 at each
port queue.

Flow
----

- Placement repair: 36 slew and 38 fanout violations, 143 buffers in 74 nets. Placement
  worst slack -55.6 ps, TNS -341.9 ps (nineteenth pass: -28.3 ps, -43.3 ps).
- Tree stage: the setup repair after the tree started at -236.0 ps on 189 endpoints,
  clock gate enables first, and ended at +0.97 ps after 193 s.
- Global routing: no overflow, 723,506 um, and its repair ended at -4.42 ps on six
  endpoints (clock gate enables).
- Detailed routing: 20,888, 2,281, 1,605, 34, 4, 4 and 0 violations over seven
  iterations (about 03:04 to 04:22, at fourteen threads).

Routed database
---------------

The sign-off ``slack`` check of the routed database (``make eco-timing``), before the
ECO stage::

  FAIL  slack        35 of 42 items passed, 126 s
          fail setup/func/SS: -0.018125 ns (at least 0), u_order.entry_valid[30]$_SDFFE_PN0P_/QN to u_order.held_lba[0]$_DFF_P_/D; 26 of 28257 endpoints miss, by 0.1797 ns in all
          fail hold/func/FF: -0.045266 ns (at least 0), u_complete.g_stage[0].u_ram.in_raddr_q[4]$_DFF_P_/QN to u_complete.g_stage[0].u_ram.u_macro/raddr_in[4]; 29 of 28205 endpoints miss, by 0.1987 ns in all

The range check now ends at ``u_nvme.desc_bad`` with +67.9 ps at SS, and the worst
path from ``sq_data`` ends at ``u_nvme.status[1]`` with +60.6 ps. The setup misses lie
in the ordering table's held register (``u_order.held_lba`` from ``entry_valid``), of
the kind that the ECO stage's SLVT swaps are for.

ECO stage
---------

- Slew sizing: 17 drivers over 305 ps resized, most of them scan flops to SDFHx2;
  none left over.
- SLVT swaps: 263 cells, no endpoint left under its 20 ps target.
- Hold: 581 endpoints under the 12 ps margin got 629 delay cells, none short of setup
  room.
- Reroute of every signal net: 20,901, 2,226, 1,574, 26, 4, 4 and 0 violations over
  seven iterations (1 h 24 min at fourteen threads). Before the reroute the stage's own
  timing read setup -7.97 ps on one endpoint and hold +7.01 ps.
- Slew step: the sign-off ``electrical`` check of the ECO layout passes (13 of 13
  items), so the step swapped nothing.

Sign-off
--------

The whole sign-off run (``--record``) started at about 06:20 UTC. ``make signoff``
regenerated ``signoff/cqe_bumps.toml`` from the final database before it (372 VDD and
403 VSS points on this pass's die); that file was not committed, since the die is not
the one that the committed file and the integration notes describe (see below).
It ended at 06:45 UTC with ``SIGNOFF FAIL cqe (not signed off): 26 passed; failed:
slack, clocks, goals; not applicable: frozen, antenna, rebuilt, levels, record``. Its
lines for the three failed checks and for the checks that failed in the nineteenth
pass::

  FAIL  slack        40 of 42 items passed, 174 s
          fail hold/func/FF: -0.00609 ns (at least 0), u_context.g_bank[0].u_ram.in_wdata_q[56]$_SDFF_PN0_/QN to u_context.g_bank[0].u_ram.u_macro/wd_in[56]; 1 of 28205 endpoints miss, by 0.00609 ns in all
          fail hold/shift/FF: -0.00609 ns (at least 0), u_context.g_bank[0].u_ram.in_wdata_q[56]$_SDFF_PN0_/QN to u_context.g_bank[0].u_ram.u_macro/wd_in[56]; 1 of 28185 endpoints miss, by 0.00609 ns in all
  PASS  ir           3 of 3 items passed, 666 s
  FAIL  clocks       17 of 19 items passed, 811 s
          fail slew/func/TT: 90.617 ps (at most 60), u_pointer.g_bank[4].u_ram.rdata[6]$_DFF_P_/CLK; 5 of 13325 pins over
          fail slew/shift/TT: 90.617 ps (at most 60), u_pointer.g_bank[4].u_ram.rdata[6]$_DFF_P_/CLK; 5 of 13325 pins over
  PASS  drc          3 of 3 items passed, 845 s
  PASS  routing      5 of 5 items passed, 887 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail die_area_um2: 37019 (at most 36252)

lock, size, placement, structure, design, grid, crossings, equiv, rtl, coverage, bench
(16 of 16), mutants (26 of 30, 19 of 20 in control logic, the same survivors as the
mutants-only run at commit 4c74218), gatesim (24 of 24), electrical (signal slew
305.6 ps at SS against 320 ps), parasitics, corners, lvs, macros, power (108.3 mW),
constrained, exceptions, sdc and faults pass as well. The port registers of
``core_clk`` sit within 38.3 ps of their mean at SS (limit 55.6 ps). The run wrote its
figures to ``runs/signoff.csv`` in the build checkout; they were not committed, since
this layout is no release. ``make signoff`` stops after a failed run, so the project's
own scripts and the hand-off views did not run on it.

- Setup: +19.2 ps at SS (``u_order.disp_above[7]``), so the reroute moved the tightest
  endpoint by -1.8 ps from the swaps' target. The range check of the NVMe front end no
  longer limits it.
- Hold: +13.3 ps at SS and +15.8 ps at TT. At FF one endpoint misses by 6.1 ps, the
  write data pin 56 of context bank 0, whose path runs through two long-wire buffers of
  the placement repair; the ECO stage had planned no cell for it, so the reroute moved
  it by at least 18 ps. The next FF endpoint has +7.9 ps.
- IR drop: VDD 1.32% (9.2 mV) and VSS 1.40% (9.8 mV), against 2.16% and 2.11% in the
  nineteenth pass, with the same power and bump points. The SRAMs' own M5 straps remove
  the nineteenth pass's miss with 0.6 points to spare.
- Clock pin slew at TT: five clock pins of the read data flops of pointer bank 4 reach
  90.6 ps against 60 ps. They hang on the leaf net ``clknet_3_2__leaf__50857_``, which
  a BUFx12 at (29.8, 67.8) um drives to nine flops, the worst at (20.9, 88.3) um (an
  openroad query of the final database). The ECO stage's clock slew swaps took other
  drivers; the eighteenth pass had 68.5 ps at a flop of the ordering table.

The die is not the outline fixed at RTL freeze. The floorplan script sized the core
from the cell area of the current RTL (18,824 against 18,512 um2 at the freeze), so
the die of this pass and of the nineteenth is 225.504 x 164.160 um, 37,019 um2,
against the ``die_area_um2`` goal of 36,252 um2; ``goals`` fails on it whatever the
rest gives. Commit 6e0f62d puts the frozen core (219.456 x 157.680 um) into the
floorplan script; on this pass's synthesis the script then places every macro where
the eighteenth pass had it, at 54.4% utilization.

VSS drop map of the final layout (``make picture-ir`` with ``IR_CSV`` set to the sign-off
run's ``VSS.voltage.csv``), 0.1 to 9.8 mV; the worst nodes lie at the port queues in
the south-east corner, and the staging register files no longer stand out:

.. image:: ir_vss_twentieth.png
   :width: 450

Frozen outline in CI
--------------------

``make ci-flow JOBS=14 NUM_CORES=14`` on a fresh clone of commit 86b2986 with an empty
``HOME`` ran the flow through global placement with the frozen core (the floorplan
reports 54.4% utilization), then ``signoff run --early`` on that database (SIGNOFF
PARTIAL, 5 passed, none failed), the wake-input check and its fault case (both as
expected) and the floorplan and scan check (60 passed, 0 failed). No layout of the
frozen outline has been routed yet.
