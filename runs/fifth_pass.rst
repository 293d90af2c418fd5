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
