Placed timing and the sdd_rx counter path
=========================================

The first placement of the full design at depth 35 (rows floorplan, scan flops in,
leaf clock gates, 5% OCV and 30 ps of setup uncertainty, slow corner, ideal clocks)
missed setup on nine endpoints, all in one counter of ``cqe_sdlink``::

  wns max -120.71
  tns max -760.19
  u_sdlink.fill_left[14]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R) 1040.17 1160.88 -120.71 (VIOLATED)
  u_sdlink.fill_left[12]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R) 1040.07 1156.00 -115.93 (VIOLATED)
  ...
  u_backend.request[198]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1040.95 1040.75    0.19 (MET)

The path starts at the input ``sdd_rx_ready``, which has 500 ps of its 1,111 ps
taken outside the block, and runs through the output register's free flag into the
filler count, where a 16-bit subtraction and a 15-bit addition follow each other
(about 20 gates). Every other endpoint met timing.

The fix loads a beat only into an empty output register, so ``sdd_rx_ready`` now
reaches the valid flop through one gate and no counter. The port then carries at
most one beat every two core cycles, about 450 M beats/s against the 13 M beats/s
of the SD bus. All twelve testbench runs pass with the change.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack at placement
     - failing endpoints
   * - rows, before the fix
     - -120.7 ps
     - 9
   * - rows, after the fix
     - see the run table
     -

The limit for this stage is -56 ps (5% of the period). Hold is not judged before
the clock tree.
