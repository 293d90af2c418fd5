Repair after the clock tree, second full pass
=============================================

The tree was built on the placed database of commit 5606eb2 with the SRAM clock
pins held off it and hung on the register tree afterwards, clock wires estimated
on M5, and the constraints read again so that port budgets follow the tree. With
propagated clocks the slow corner then missed setup on 97 endpoints::

  [INFO RSZ-0094] Found 97 endpoints with setup violations.
         0* | ... | -161.172 | ... |  -7809.8 |     97 | u_backend.request\[222\]$_DFF_P_/D

The worst is the dispatch pick of ``cqe_order`` into the splitter of
``cqe_backend`` (the same path that was worst at placement). The first attempt
repaired every failing endpoint and was stopped after 40 minutes at -22.8 ps on a
clock-gate enable, still working on the total. With ``TNS_END_PERCENT`` at 10 the
second attempt closed setup::

      final |       0 |      82 |       13 |      0 |     3 |    +0.0% |    0.151 | ... |        0.0 |      0 | u_backend.request\[221\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 82 instances: 13 up, 0 up match, 0 down, 69 VT

Hold repair then found 9,353 failing endpoints, most of them scan shift links
(``scan_en`` is left free in the flow so that shift paths get repaired) and the
five SD receive bits, whose capture flops sit at the end of the ``sd_clk`` tree
while the PHY may change its outputs right at the clock edge::

  [INFO RSZ-0046] Found 9353 endpoints with hold violations.
          0 |       0 |       0 |  0 | +0.0% | -354.043 | -137133.766 | u_sd.u_dat.rx_dat_q[0]$_DFF_P_/D
       1390 |       0 |    3334 |  0 | +1.2% | -317.207 | -100657.969 | u_sd.u_dat.rx_dat_q[0]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - failing setup endpoints
     - hold WNS (ps)
     - hold buffers
   * - placed (ideal clocks)
     - -54.5
     - 
     - n/a
     - 0
   * - after the tree, before repair
     - -161.2
     - 97
     - -354.0
     - 0
   * - after setup repair
     - +0.2
     - 0
     - -354.0
     - 0
   * - hold repair, iteration 1,390
     - not read
     - not read
     - -317.2
     - 3,334
   * - hold repair, iteration 3,100 (stopped)
     - not read
     - not read
     - -317.2
     - about 3,600

Hold repair was stopped after 70 minutes because it no longer converged: the
total went from -137.1 ns to -77.3 ns in the first 2,970 iterations and only to
-76.4 ns in the next 130, with the worst receive bit unchanged at -317 ps. The
flow's list of cells not to use bars every ``*xp*`` cell, which takes the HB
delay cells away from the repair, so each scan link is padded with ordinary
buffers. The next run frees the HB cells for hold repair (the usual cure on this
kit) and reads the ``sd_clk`` insertion delay before choosing the receive-bit
delay.

Not finished in this run: hold repair, routing, GDS and sign-off. The receive-bit
hold of about 320 ps is larger than the 75 ps that the specification budgeted
from a 60 ps tree, so the ``sd_clk`` tree's insertion delay must be read off this
database and the budget corrected.
