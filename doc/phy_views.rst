SD bus PHY views
================

The SD bus PHY (cell ``sdphy``, instance ``u_phy``) is placed inside ``cqe`` as a
black box. We wrote its abstract, timing views and simulation model from the
figures that the block was designed against, and this note lists them for the
PHY's owner, who must confirm each one against the PHY as built. Until the owner
accepts the views, the block's timing, placement and IR-drop figures that involve
the PHY rest on them.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``views/sdphy.lef``
     - abstract: 40 x 20 um outline, signal pins on M5, supply pins, obstructions
   * - ``views/sdphy_ss.lib``
     - timing at SS (0.63 V, 100 C)
   * - ``views/sdphy_tt.lib``
     - timing at TT, used for power and the TT clock checks
   * - ``views/sdphy_ff.lib``
     - timing at FF
   * - ``views/sdphy_model.sv``
     - black-box simulation model for the testbench and gate-level runs. The model
       takes its clock from ``pad_clk`` and leaves ``pad_cmd`` and ``pad_dat`` open:
       a testbench drives the host's CMD and DAT bits through ``sd_host_pkg`` and
       reads the card's bits and enables there.
   * - ``rtl/sdphy.sv``
     - empty module with the PHY's ports, for synthesis and lint

``make check-views`` holds the four views to each other and to the figures below:
pin names and directions in the LEF, the Liberty files and the model, every signal
pin on the outline, the receive and transmit figures at each corner, the area and
the power. A copy of the LEF with one pin moved off the outline
(``tests/faults/sdphy_pin_off_edge.patch``) makes it fail, and the sign-off run
applies that patch and expects the failure.

Pins
----

Coordinates are in the PHY's own frame, origin at its south-west corner, as the
LEF draws them. Every signal pin is a 0.024 x 0.192 um M5 shape that touches the
outline.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - pin
     - direction
     - x (um)
     - use
   * - ``tx_dat_oe``
     - input
     - 14.220
     - data output enable, north edge
   * - ``tx_dat[3:0]``
     - input
     - 15.180 to 18.060
     - transmit data, north edge, bit 3 westmost, 0.96 um apart
   * - ``tx_cmd_oe``
     - input
     - 19.020
     - command output enable, north edge
   * - ``tx_cmd``
     - input
     - 19.980
     - transmit command, north edge
   * - ``sd_clk``
     - output
     - 20.940
     - recovered card clock, north edge
   * - ``rx_cmd``
     - output
     - 21.900
     - received command, north edge
   * - ``rx_dat[0:3]``
     - output
     - 22.860 to 25.740
     - received data, north edge, bit 0 westmost
   * - ``pad_clk``
     - input
     - 13.980
     - card clock contact, south edge
   * - ``pad_cmd``
     - inout
     - 16.380
     - command contact, south edge
   * - ``pad_dat[0:3]``
     - inout
     - 18.780 to 25.980
     - data contacts, south edge, 2.4 um apart

The pad pins are analog. Sign-off does not time them, and in the block they are
wired on M5 straight down to the ``sd_pad_`` pins on the die edge, with no buffer.

Layers, obstructions and supplies
---------------------------------

- M1 to M5 are obstructed over the whole outline. Block signals may cross the PHY on
  M7, and on M6 between its supply stripes.
- VDD and VSS are three M6 stripes each across the full width (VSS at y 2.488,
  8.488 and 14.488 um, VDD at 5.488, 11.488 and 17.488 um, each 1.024 um wide). The
  block's M7 straps land on them, so the PHY takes both from the core grid.
- VDDA is one M9 shape (x 19 to 21 um, y 2 to 18 um) on the PHY's center line, in
  the 9 um between the VDD and VSS bump pads over the PHY. The block joins it with
  an M9 strap to a bump of its own, which sits between the bump rows 25 um north of
  those two (see the integration notes). It is never joined to VDD.

Timing
------

All timing is to the rising edge of ``sd_clk`` at the PHY pin, and the figures are
the same at every corner. The PHY registers its transmit pins and samples its pads
into its receive pins on that edge, so each direction adds one clock between the
block's pins and the pads. The SD bus timings in the interface are counted at the
pads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - pins
   * - receive data valid after the edge, latest
     - 0.9 ns
     - ``rx_cmd``, ``rx_dat``
   * - receive data valid after the edge, earliest
     - 0 ns
     - ``rx_cmd``, ``rx_dat``
   * - transmit setup before the edge
     - 0.5 ns
     - ``tx_cmd``, ``tx_cmd_oe``, ``tx_dat``, ``tx_dat_oe``
   * - transmit hold after the edge
     - 0.2 ns
     - as above
   * - ``sd_clk`` frequency
     - up to 208 MHz
     - ``sd_clk``
   * - input capacitance
     - 1 fF
     - every input
   * - output load limit
     - 40 fF
     - every output

The receive outputs carry output slews of 20 to 80 ps over 1 to 40 fF in the
Liberty files. The host may stop ``sd_clk`` at any time, and the block needs no
edge after the last bit of a transfer.

Placement rule
--------------

The PHY is centered on the block's south edge, flush with the core boundary, in
orientation R0, with a 5 um placement keep-out on its west, north and east sides.
The keep-out holds no standard cell, and the SD front end's flops sit within
about 30 um of its north edge. ``make check-floorplan`` holds every legally placed
database to that rule.

Power and drop
--------------

The PHY draws 6 mW from VDD and VSS in every state, carried in the Liberty files as
leakage. The IR-drop limit of 14 mV (2% of 0.7 V) per rail applies at its VDD and
VSS pins as at every cell, counted from the bump pads. ``make phy-ir`` reads the
drop at the PHY's pin shapes from the sign-off run's IR maps. The figure of the
released layout is in the README's targets table with the run that made it.

What the owner must confirm
---------------------------

- the outline, the pin names, layers and positions, and the M1 to M5 obstruction,
- the receive window (0 to 0.9 ns after the edge) and the transmit setup and hold
  (0.5 and 0.2 ns) at every corner, and the 208 MHz ceiling,
- the input capacitance and the output load limit,
- the 6 mW taken from VDD and VSS, the M6 supply stripes, and VDDA on its own M9 pin
  and bump,
- the 5 um keep-out, and that block signals may cross on M6 and M7 clear of the
  supply stripes,
- that the black-box model's behavior at the core-side pins matches the PHY.

The owner's acceptance is recorded outside this repository, and the README lists
it as open until then.
