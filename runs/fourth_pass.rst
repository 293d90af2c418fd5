Fourth full pass
================

The fourth pass takes the two RTL changes after freeze (abort before allocation, and
constant request bits forced at the port), the synthesis hook that keeps merged
registers apart, and global-routing layer adjustments of 0.5 on M2 and 0.35 on M3.
Everything else is as in the third pass. Eight threads went to the third pass's
detailed routing, so this pass ran on four, and it ran in a separate checkout of
those commits.

Synthesis and placement
-----------------------

Synthesis took 4 minutes and gave 18,247 um2 (third pass 18,309). Detailed placement
reached a WNS of -29.7 ps against the goal of -55.6 ps (``3_detailed_place.rpt``)::

  detailed place report_worst_slack
  worst slack max -29.73
  tns max -215.78

Design area 19,661 um2 at 57% utilization after placement.

Clock tree and repair
---------------------

The setup repair after the tree (``repair_timing -setup``, worst tenth of the failing
endpoints) started at -119.6 ps and ended at +0.2 ps. It took 75 minutes against 8 in
the third pass, most of them on ``u_order.rel_tag[6]``, which stayed at -21.2 ps for
about 100 iterations before the final pass closed it.

The delay-cell sweeps then left 120 endpoints under the 10 ps margin, all on port
inputs (worst -123.3 ps at the fast corner)::

  64  u_pointer.buf_data        pointer write channel (ptr_wr)
  45  u_backend.cpl_in_data     flash completion ports (fl_cpl_data)
   8  u_pointer.buf_tag
   3  u_pointer.buf_index

These flops are clocked well after the mean arrival that their input budgets count
from, and their setup budget leaves no room for delay cells. This is review row V8,
and the fix is to balance the port registers after the tree.

Global routing
--------------

With the new layer adjustments global routing found no overflow after 9 extra
iterations. The demand on M2 fell by a quarter, and M7 took more::

  Layer   Resource   Demand   Usage
  M2       412438    175446   42.54%   (third pass 234717 of 625031)
  M3       726214    310845   42.80%
  M4       668203    247826   37.09%
  M7       592060     48387    8.17%
  Total wirelength: 754986 um (third pass 759905)

The stage's repair then closed setup at +1.4 ps (its own estimate) and found 176
hold endpoints, worst -128.6 ps on ``u_backend.cpl_in_data[37]``. The stock hold
repair made no headway on the port-input flops (-128.6 to -122.8 ps in 20
iterations), so the run was stopped there. No ``5_1_grt.odb`` was written.

The pass was not continued, because the scan chains are now put in clock-leaf order
after the tree (next record row), which changes the tree stage and every stage after
it.
