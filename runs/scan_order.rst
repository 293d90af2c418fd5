Scan order by clock leaf
========================

Scan chains are stitched by location after global placement, before the clock tree
exists. After the tree, neighbours in a chain often hang on different leaf buffers or
clock gates, and the skew between them left thousands of shift links (QN to the next
flop's SI) for the hold sweep to pad. The third pass's layout holds 12,618 HB delay
cells in 6,019 chains, 3,549 of which end on an SI pin, and its detailed routing did
not converge.

Fix
---

After the tree, ``flow/scan_restitch.tcl`` puts each chain in a new order within
itself. Flops are grouped by the net on their clock pin, each group is walked
nearest-first, and the next group is the one with the closest flop. A group whose
clock arrives more than 5 ps after the previous one counts 2 um of extra distance
per ps, because that link loses hold slack. Ports, chain lengths, the pairs of
synchroniser stages and the inverting QN-to-SI links are kept.

Results
-------

Measured on the third pass's tree database at the fast corner (placement parasitics,
clock wires on M5), 12,688 SI pins:

.. list-table::
   :header-rows: 1

   * - SI pins
     - before
     - after
   * - hold slack below 0 ps
     - 1,387
     - 147
   * - below 10 ps (the sweep's margin)
     - 3,033
     - 524
   * - below 20 ps
     - 6,489
     - 1,669
   * - worst hold slack
     - -72.9 ps
     - -40.3 ps
   * - links between different clock leaves
     - 9,637
     - 2,188
   * - wire length of the SI nets (HPWL)
     - 96,632 um
     - 99,945 um (+3.4%)

The scan flush passes on all eight chains of the reordered database, and the
floorplan check's chain rules pass.

In the flow on the fourth pass's netlist, the first run stopped in chain 5 on a
shift link through three wire buffers, which the trace did not follow; it now
follows up to eight. The second run reordered every chain (links between clock
leaves, before and after)::

  chain 0, 1836 flops, 277 links between clock leaves (was 1349)
  chain 1, 1836 flops, 291 links between clock leaves (was 1328)
  chain 2, 1852 flops, 331 links between clock leaves (was 1483)
  chain 3, 1839 flops, 380 links between clock leaves (was 1457)
  chain 4, 1839 flops, 351 links between clock leaves (was 1457)
  chain 5, 1835 flops, 255 links between clock leaves (was 1237)
  chain 6, 1614 flops, 256 links between clock leaves (was 1278)
  chain 7, 62 flops, 7 links between clock leaves (was 29)

The setup repair after the tree then ended at +0.7 ps (37 minutes, eight threads),
and the hold sweeps added fewer delay cells than on the same placement without the
new order::

  fourth pass (location order): cqe hold delay: 11354 delay cells in all, 120 endpoints left under 10 ps
  fifth pass (clock-leaf order): cqe hold delay: 7337 delay cells in all, 120 endpoints left under 10 ps

The 120 endpoints left are the same port-input flops in both (review row V8). On
the fifth pass's ``4_cts.odb`` the scan flush passes on all eight chains (1,836,
1,836, 1,852, 1,839, 1,839, 1,835, 1,614 and 62 flops) and the floorplan and scan
check passes 61 of 61. Not yet measured: global and detailed routing of this
database.
