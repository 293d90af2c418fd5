# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern .* -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# VDDA PIN
# VDDA feeds the PHY alone from its own bump, which sits between the bump rows, 25 um north of
# the VDD and VSS bumps over the PHY and centered on the PHY's VDDA pin. An M9 strap runs from
# the pin up under that pad and is the block's VDDA pin, and an obstruction keeps the VDD and
# VSS mesh 2 um clear of it while the grid is built.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set dbu [$block getDbUnitsPerMicron]
set bump_pitch [expr {50 * $dbu}]
set pad_half [expr {8 * $dbu}]
set clearance [expr {2 * $dbu}]
set phy [lindex [get_cells -hierarchical -filter "ref_name == sdphy"] 0]
set phy_inst [$block findInst [get_full_name $phy]]
set phy_box [$phy_inst getBBox]
set vdda [$block findNet VDDA]
$vdda setSpecial
set vdda_wire [odb::dbSWire_create $vdda ROUTED]
set vdda_pin [odb::dbBTerm_create $vdda VDDA]
$vdda_pin setSigType POWER
$vdda_pin setIoType INOUT
foreach geometry [[$phy_inst findITerm VDDA] getGeometries] {
  lassign $geometry layer box
  if {[$layer getName] ne "M9"} {
    continue
  }
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y [expr {([$phy_box yMin] + [$phy_box yMax]) / 2 + $bump_pitch / 2}]
  set strap_top [expr {$pad_y + $pad_half}]
  odb::dbSBox_create $vdda_wire $m9 [$box xMin] [$box yMin] [$box xMax] $strap_top STRIPE
  set pin_shape [odb::dbBPin_create $vdda_pin]
  odb::dbBox_create $pin_shape $m9 [$box xMin] [$box yMin] [$box xMax] $strap_top
  $pin_shape setPlacementStatus FIRM
  odb::dbObstruction_create $block $m9 [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {$strap_top + $clearance}]
  puts "VDDA bump pad center [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}] um"
}

# CORE GRID
# M1 rails with M2 followpins, M5 and M6 straps as in the kit, M7 straps joining M6 to the M8 and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals and are thin (M9 about 0.4 ohm a square), so the mesh there takes the
# densest pitch that the wide-metal spacing allows: 1.6 um straps (MAXWIDTH is 2.0) every 5.4 um, so
# that a 16 um bump pad covers about three straps of each rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between the upper straps break the cut spacing rules (V6, V8).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Each SRAM has M5 straps of its own over it, a pair every 2.7 um from 1 um past its west edge, which
# take the place of the core's M5 straps there and land on its M4 supply pins and on the core M6
# straps. With the core's 5.4 um pitch alone, an 8.36 um register file met one or two straps of each
# supply as its place fell, and with one its static drop ran over the limit; so every register file
# now meets three, and every 16.72 um RAM six, wherever it is placed.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} \
  -halo {0 0 0 0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# PHY GRID
# The PHY's VDD and VSS run on M6 across it; the core M7 straps over it land on them.
define_pdn_grid -name phy -voltage_domains CORE -macro -cells sdphy -halo {0 0 0 0}
add_pdn_connect -grid phy -layers {M6 M7} -cut_pitch 0.078

# The flow runs pdngen once after this script; a second call in the same session never ends.
