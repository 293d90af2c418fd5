# SUPPLY VIAS AT MACRO PIN EDGES
# Where a core strap on M5 runs within 0.3 um of a macro's pin edge, its via stack to each rail puts
# pads on M2 to M4 in front of the pins. Along port queue 0's edge (a VSS strap 0.064 um from the
# pins) the router still had 38 shorts and spacing violations with VSS after 41 iterations. The
# stacks and pads under such a strap are taken out within the band; the rails keep the stacks of the
# straps on either side, 5.4 um away. Sourced before detailed routing and by the ECO stage.

# Bands in front of each macro's pin edge, as {x0 y0 x1 y1} in database units.
proc cqe_pin_edge_bands {width} {
  set block [ord::get_db_block]
  set band [expr {round($width * [$block getDbUnitsPerMicron])}]
  set bands {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "sdphy"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend bands [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]]
    } else {
      lappend bands [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]]
    }
  }
  return $bands
}

proc cqe_in_band {bands x0 y0 x1 y1} {
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 1
    }
  }
  return 0
}

proc cqe_remove_pin_edge_vias {bands} {
  set block [ord::get_db_block]

  # Straps in a band
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" && [$shape getWireShapeType] eq "STRIPE"
            && [cqe_in_band $bands [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          lappend straps [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }

  # Vias and pads below them
  set removed {}
  set counts {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          set layer [[$via getTopLayer] getName]
          set kind via
        } else {
          set layer [[$shape getTechLayer] getName]
          set kind pad
          if {$layer eq "M5"} {
            continue
          }
        }
        if {$layer ni {M2 M3 M4 M5} || ![cqe_in_band $bands [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          continue
        }
        foreach strap $straps {
          lassign $strap x0 x1
          if {[$shape xMin] >= $x0 - 200 && [$shape xMax] <= $x1 + 200} {
            lappend removed $shape
            dict incr counts "$layer $kind"
            break
          }
        }
      }
    }
  }
  foreach shape $removed {
    odb::dbSBox_destroy $shape
  }
  puts "cqe pin edges: [llength $removed] supply shapes taken out under [llength $straps] straps ($counts)"
  return [llength $removed]
}
