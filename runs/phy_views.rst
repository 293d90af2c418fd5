SD PHY views on the first placed database
=========================================

The PHY is a black box with the project's LEF and Liberty views. On the placed
database of the second full pass (ideal clocks, slow corner, 10% derate on the PHY
because its three views carry equal figures) STA reads the specification's pin
figures from the views::

   0     0 ^ u_phy/sd_clk (sdphy)
 990   990 ^ u_phy/rx_cmd (sdphy)          receive data, 0.9 ns plus 10%
 -550  4107   library setup time           transmit setup, 0.5 ns plus 10%
  220   230   library hold time            transmit hold, 0.2 ns plus 10%
       -78   slack (VIOLATED)              tx_dat[0] hold before any hold buffer

The clock tree builder found the clock at the PHY's output pin
(``[INFO CTS-0007] Net "phy_sd_clk" found for clock "sd_clk".``) and built the
``sd_clk`` tree from it. The transmit hold miss of 78 ps before repair is the
delay that the specification budgets on every transmit bit (about 110 ps); the
hold repair after the tree has to add it, and sign-off timing judges it on the
routed layout.

The view test (``make check-views``) passes on the committed views (97 checks) and
fails on the planted fault that moves ``rx_cmd`` 0.5 um inside the north edge.
