Floorplan trial: rows against columns
=====================================

Both macro placements of the specification were taken through synthesis,
floorplan, power grid and global placement on the same netlist (ORDER_DEPTH 35),
then legalized and routed once globally by ``flow/trial_route.tcl``. We judged
them on the worst 20 x 20 um region's overflow and on wire length.

.. list-table::
   :header-rows: 1

   * - candidate
     - worst region overflow
     - total overflow
     - wire length (um)
     - M2 / M3 / M4 use
     - M5 / M6 / M7 use
   * - rows (north and south macro rows)
     - 0
     - 0
     - 639,471
     - 34.7 / 37.4 / 28.9%
     - 12.4 / 13.0 / 1.2%
   * - columns (memory columns west and east)
     - 0
     - 0
     - 635,818
     - 32.9 / 35.3 / 24.3%
     - 14.0 / 18.0 / 3.3%

Neither candidate overflows anywhere, and the wire lengths differ by 0.6%, which
is within the spread between two placements of one netlist. The column placement
moves routing up to M6 and M7, which also carry the M6 and M7 power straps and the
clock trunks. We kept the rows, whose data flow runs from the west ports through
the ordering table to the east ports as the specification draws it.

The first trial script stopped when the router wrote no congestion report; it
writes one only when an edge overflows, and the script now takes a missing report
as no overflow. Not compared here: timing after placement and clock-tree length.
