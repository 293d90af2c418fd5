Fifth pass to GDS
=================

The fifth pass keeps the fourth pass's synthesis, floorplan and placement (RTL and
flow of commit d230667), builds the clock trees again with the scan chains put in
clock-leaf order (record "Scan order by clock leaf"), and runs on to GDS with the
hooks of commit c999e88: the global-route stage repairs setup only, and detailed
routing stops after two iterations. Global routing and detailed routing ran with
12 threads (``make route NUM_CORES=12``).

Global routing
--------------

The delay-cell sweep before global routing added 588 cells and left 121 endpoints
under the 10 ps margin: 120 port-input flops (64 ``u_pointer.buf_data``, 45
``u_backend.cpl_in_data``, 8 ``u_pointer.buf_tag``, 3 ``u_pointer.buf_index``) and
``u_backend.dropped[2]``. Global routing had no overflow (``5_1_grt.log``)::

  Layer   Resource   Demand   Usage (%)   Overflow
  M2        412438   175215     42.48%          0
  M3        726214   301005     41.45%          0
  M4        668203   250508     37.49%          0
  M5        752429   179527     23.86%          0
  M6        576940   126608     21.94%          0
  M7        592060    48735      8.23%          0
  Total wirelength: 744006 um

The setup repair on global-route parasitics went from -67.6 ps (129 endpoints) to
+0.07 ps in 8.5 minutes. The stage took 31.5 minutes. Its report
(``5_global_route.rpt``) shows 126 hold violations, worst -125.6 ps at the slow
corner on ``u_backend.cpl_in_data[37]``, and 70 slew violations up to 1,424 ps.

Two causes were read from these paths:

- Hold at the port inputs. The port budget counts from ``u_order.entry_aborted[1]``,
  clocked at 624 ps (slow) through the root gate, while ``cpl_in_data[37]`` is
  clocked at 758 ps through ten ``delaybuf`` cells on the free branch and a leaf
  gate. The input path has 375 ps of setup slack. The delay-cell sweep sizes its
  cells with fast-corner delays, so it gave four HB4 cells for a 133 ps miss, which
  at the slow corner cost more than the setup slack, and it took them out again.
  With the slow-corner delays (HB4 80 ps, HB3 62, HB2 46, HB1 30 at light load,
  read from the kit's SS Liberty) three cells cover the miss and leave over 200 ps
  of setup slack. The ECO stage (``flow/eco.tcl``) plans with these delays.
- Slew on nets gated by ``scan_mode``. ``_50724_`` (NAND2x1, inputs ``scan_mode``
  and an inverter) drives 57 loads at 1.4 ns. The flow holds ``scan_mode`` at 0, so
  the net is constant there and ``repair_design`` passed it by; it has been there
  since placement (64 slew violations in ``3_resizer.rpt``). The ECO stage repairs
  these nets with the case analysis on ``scan_mode`` lifted.

Detailed routing
----------------

``CQE_DRT_END_ITERATION`` = 2 is passed to the router as ``-droute_end_iter 2``,
which runs iterations 0, 1 and 2, three in all (``5_2_route.log``, 12 threads):

.. list-table::
   :header-rows: 1

   * - iteration
     - minutes
     - violations after it
     - third pass (8 threads)
   * - 0
     - 47.9
     - 23,367
     - 31,304 (80 min)
   * - 1
     - 74.5
     - 3,341
     - 5,778 (113 min)
   * - 2
     - 49.3
     - 2,549
     - 4,871 (87 min)

The whole step took 2 h 52 min, peak memory 31.9 GB, wire length 622,352 um and
739,700 vias. The 2,549 violations left, by kind and layer::

  Viol/Layer       M1   M2  V2   M3  V3   M4  V4  M5  V5  M6
  Corner Spacing    0    0   0    0   0    1   0   0   0   0
  CutSpcTbl         0    0   0    0  94    0  54   0   9   0
  EOL               0  111   0   41   0   48   0   5   0   0
  Metal Spacing    11   45   0  433   0   73   0  18   0   2
  Recheck          10  247   0  202   0   32   0   1   0   0
  Short             0   60   5   73   1   46   1   1   0   0
  eolKeepOut        0  534   0  149   0  224   0  18   0   0

Antenna check after routing: 0 net and 0 pin violations.

Finishing and hand-off views
----------------------------

The finishing stage's own report (``6_finish.rpt``, one SPEF) read setup -21.8 ps
(16 endpoints), 129 hold violations and 124 slew violations. The GDS merge first
stopped because ``GDS_ALLOW_EMPTY`` held three names with spaces, where
``def2stream.py`` compiles one regular expression; joined with ``|`` it passed, and
the merge alone ran again. ``make views`` wrote the GDS, LEF abstract, netlist,
SDC, the typical SPEF and a Liberty view for each corner, each corner in its own
session from the sign-off run's SPEF of that corner.

Whole sign-off run
------------------

``signoff run signoff/cqe.toml --record -j 12`` on this layout, both modes, took
34 minutes and ended ``SIGNOFF FAIL``: 19 checks passed, 9 failed (equiv, rtl,
routing, ir, drc, lvs, slack, clocks, electrical), mutants open, and frozen,
antenna, rebuilt, levels and record not applicable (the record was written for the
first time: ``runs/signoff.csv``). Figures from its report::

  PASS  lock, design, bench (16), coverage, gatesim (24 of 24), size, structure,
        crossings, placement, macros, grid, power, corners, parasitics, sdc,
        constrained, exceptions, goals, faults
  FAIL  slack       setup/func/SS -21.8 ps (16 endpoints); hold/func SS -134.9 ps
                    (125), TT -100.0 ps (124), FF -73.5 ps (127); hold/shift SS
                    -656.1 ps (369), TT -463.7 ps, FF -351.2 ps (380);
                    output_hold/shift/FF -1.6 ps (5)
  FAIL  clocks      port skew func SS 87.4 ps (limit 55.6, 34 of 1,216 port
                    registers), func TT 65.2 ps (2), shift SS 637.9 ps (limit
                    500, 2); clock pin slew 139.9 ps at TT (limit 60, 43 pins)
  FAIL  electrical  slew 123 pins at SS (worst 1.397 ns, limit 320 ps);
                    capacitance 87.4 fF on one net in shift (limit 46.1);
                    scan_out[7] without a buffer
  FAIL  equiv       u_order.hits[0] (1 of 12,723 registers)
  FAIL  rtl         u_order.hits[0] (1 of 12,979 registers); outputs and macro
                    inputs match
  FAIL  routing     27 of 30 rule items (unfinished detailed routing)
  FAIL  drc         165 markers in 8 rules, around (145-175, 80-100) um
  FAIL  lvs         88 shorts
  FAIL  ir          VSS 6.35%, VDD 4.56% (limit 2%), worst at south-row SRAMs
  OPEN  mutants     24 of 30 (bar 26), 19 of 20 in control logic

Own scripts on the same layout: SLVT share 5.4% of 66,020 cells (limit 32%);
scan flush passes on all eight chains (1,836 to 62 flops); idle standard-cell
power 23.3% of the workload's (2.80 mW against 12.05 mW, limit 15%), of which
1.89 mW is clock power; drop at the PHY's pins VDD 23.2 mV (3.31%) and VSS
33.3 mV (4.76%), limit 14 mV.

The final netlist against the synthesised one
---------------------------------------------

``equiv`` was run alone (``--only equiv``) on the stage databases to find where
``u_order.hits[0]`` changes:

.. list-table::
   :header-rows: 1

   * - database
     - equiv
   * - ``4_1_tree.odb`` (tree as built)
     - 6 of 6 pass
   * - ``4_1_setup.odb`` (after the scan restitch and setup repair)
     - fails on ``u_order.hits[0]``
   * - ``4_cts.odb``, ``5_1_grt.odb``, ``6_final.odb``
     - fail on ``u_order.hits[0]``

A trace of the register's fan-in on both databases differs in one connection:
``wire9838/A`` reads ``u_order.start_lba[0]`` in the tree as built, and after the
repair reads ``rebuffer9919``, a buffer that the setup repair put in, whose input
is on the QN net of ``u_backend.cpl_in_data[44]``. The scan restitch destroys and
makes nets by odb in the same session just before that repair; whether it or the
repair is at fault is not settled. The bench (gatesim, 24 runs) passes on this
netlist. Equiv is now to run on the tree stage's database before routing.

ECO stage on the routed database
--------------------------------

``make eco NUM_CORES=6`` on ``5_route.odb`` of this pass: ``repair_design`` with the
case analysis on ``scan_mode`` lifted found 287 slew and 1 capacitance violations
(slew margin 20%) and put 314 buffers on 149 nets, resizing 151 cells. The hold
sweep then stopped with ``GRT-0013`` (net ``_16678_`` not present in FastRoute's
structures when merging with ``cqe_hold_eco_139_net19505``): ``remove_buffers``,
which takes a delay cell out again where it costs setup, does not work inside
incremental global routing on a database read from disk. On the copy of the
global-route stage, where global routing had run in the same session, the same
sweep worked. No routed ECO database exists yet.
