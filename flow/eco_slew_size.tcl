# DRIVER SIZING FOR SLEW ON EXTRACTED PARASITICS
# On the eighth pass's routed database the resizer's repair_design left net _18227_ at 483 ps on
# placement parasitics (430 ps extracted, limit 320 ps): an INVx1 drives a load 180 um away, and the
# resizer does not try a stronger driver for a load's slew. Most of the other pins over the limit sit
# behind SDFHx1 outputs with long nets, which no threshold-voltage variant can help. Each driver of a
# net with a pin over the limit is stepped up through the drive strengths of its own function and
# threshold voltage until every pin of the net is under the limit. The cell grows, so it is legalized
# with the new and resized cells later in the stage.

proc cqe_drive_strength {master} {
  if {[regexp {^(.+)x(\d+)(p(\d+))?(DC)?_(ASAP7_75t_\w+)$} $master -> base whole - fraction dc suffix]} {
    set strength $whole
    if {$fraction ne ""} {
      set strength [expr {$whole + $fraction / 100.0}]
    }
    return [list $base$dc $suffix $strength]
  }
  return {}
}

# The next stronger cell of the same function and threshold voltage, or "" if none is left. The
# flow's fractional drive strengths stay out of use here too.
proc cqe_next_drive {master} {
  set parts [cqe_drive_strength $master]
  if {$parts eq {}} {
    return ""
  }
  lassign $parts base suffix strength
  set best ""
  set best_strength 0
  foreach lib_cell [get_lib_cells -quiet */[regsub {DC$} $base {}]x*_$suffix] {
    set name [get_property $lib_cell name]
    set other [cqe_drive_strength $name]
    if {$other eq {} || [lindex $other 0] ne $base || [lindex $other 1] ne $suffix || [string match *p* [regsub {_ASAP7.*} $name {}]]} {
      continue
    }
    set other_strength [lindex $other 2]
    if {$other_strength > $strength && ($best eq "" || $other_strength < $best_strength)} {
      set best $name
      set best_strength $other_strength
    }
  }
  return $best
}

proc cqe_net_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Returns the number of cells resized.
proc cqe_size_slew {limit} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  set made 0
  set left 0
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "cqe slew size: $name has [llength $drivers] drivers, left as it is"
      incr left
      continue
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set cell_name [get_full_name $cell]
    set start [get_property $cell ref_name]
    set before [cqe_net_slew $net]
    set slew $before
    while {$slew > $limit} {
      set next [cqe_next_drive [get_property $cell ref_name]]
      if {$next eq ""} {
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$next] 0]
      set cell [get_cells $cell_name]
      set slew [cqe_net_slew $net]
    }
    set master [get_property $cell ref_name]
    if {$master ne $start} {
      incr made
    }
    if {$slew > $limit} {
      incr left
    }
    puts "cqe slew size: $name [format %.1f $before] to [format %.1f $slew] ps, $cell_name $start to $master"
  }
  puts "cqe slew size: [dict size $nets] nets over [format %.0f $limit] ps, $made drivers resized, $left nets left over"
  return $made
}
