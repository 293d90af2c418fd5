# SETUP BY THRESHOLD-VOLTAGE SWAP ON EXTRACTED PARASITICS
# On the seventh pass's routed database the sign-off run found setup at SS -17.3 ps on 13 endpoints,
# all u_order.held_lba from u_order.entry_valid, through a select net whose far loads sit 69 ps of
# wire away. Placement parasitics put the same endpoints at +56 ps, and the resizer's setup repair
# stopped with a crash (signal 11 in its unbuffer move, on that database), so neither can repair
# them. Here the sign-off run's extracted parasitics are read, and the logic cells on each path under
# its target are swapped to their SLVT variant. A variant has the same footprint and the same pin
# and obstruction shapes, its implant layer aside, so every wire stays valid; the SLVT share
# (32% at most, 5.4% used on the fifth pass) leaves room.
# A cell whose output has less than the hold guard of hold slack at either corner is left as it is,
# so that no hold path gets faster where it has little to spare.

proc cqe_vt_variant {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return ${stem}SL
  }
  return ""
}

# targets: endpoint pin name -> setup slack in ps that it should reach; every other endpoint is held
# to the default.
proc cqe_vt_swap {targets default hold_guard rounds} {
  set swapped 0
  set worst_target $default
  foreach {name target} $targets {
    set worst_target [expr {max($worst_target, $target)}]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    # Names first: a timing query invalidates path objects.
    set candidates [dict create]
    set failing 0
    foreach path [find_timing_paths -path_delay max -slack_max $worst_target -group_path_count 5000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set target [expr {[dict exists $targets $endpoint] ? [dict get $targets $endpoint] : $default}]
      if {[get_property $path slack] >= $target} {
        continue
      }
      incr failing
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[cqe_vt_variant $master] eq "" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
          continue
        }
        dict set candidates [get_full_name $cell] [get_full_name $pin]
      }
    }
    set made 0
    foreach {name pin} $candidates {
      set hold [get_property [get_pins $pin] slack_min]
      if {[string is double -strict $hold] && $hold < $hold_guard} {
        continue
      }
      set cell [get_cells $name]
      set variant [cqe_vt_variant [get_property $cell ref_name]]
      set lib_cell [lindex [get_lib_cells -quiet */$variant] 0]
      if {$lib_cell eq ""} {
        continue
      }
      replace_cell $cell $lib_cell
      incr made
    }
    incr swapped $made
    puts "cqe vt swap: round $round, $failing endpoints under target, $made cells swapped to SLVT"
    if {$made == 0} {
      break
    }
  }
  set left 0
  foreach path [find_timing_paths -path_delay max -slack_max $worst_target -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set target [expr {[dict exists $targets $endpoint] ? [dict get $targets $endpoint] : $default}]
    if {[get_property $path slack] < $target} {
      puts "cqe vt swap: $endpoint left at [format %.1f [get_property $path slack]] ps (target $target)"
      incr left
    }
  }
  puts "cqe vt swap: $swapped cells swapped in all, $left endpoints left under their target"
  return $swapped
}

# Drivers of the nets whose pins have more than the given slew (ps) at the slow corner, on the
# extracted parasitics, swapped to their SLVT variant, whose output edges are sharper. Pins are
# read by their cells' terminals, as the timer has no list of slew violators to give. Returns the
# number of cells swapped.
proc cqe_vt_swap_slew {limit} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [format %.1f $slew]
    }
  }
  set made 0
  foreach {name slew} $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set variant [cqe_vt_variant $master]
    if {$variant eq "" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
      puts "cqe vt swap: slew $slew ps after $name ($master), no variant to swap to"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$variant] 0]
    puts "cqe vt swap: slew $slew ps after $name, $master to $variant"
    incr made
  }
  return $made
}

# Clock pin slew: the limit of 60 ps holds at TT, which this session does not time. On the seventh
# pass's routed database the three pins over it at TT (60.4 ps at most, u_order.blocks[22]) had 71
# to 75 ps at the slow corner, and no pin under 60 ps at TT had more than 65 ps there. The leaf
# buffers that drive register clock pins over the given slew at the slow corner are swapped to their
# SLVT variant, which moves their registers' clock a few ps earlier. Clock-gate cells' own clock
# pins are left out, as the sign-off check leaves them out.
proc cqe_vt_swap_clock {limit} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $name] || $slew > [dict get $drivers $name]} {
        dict set drivers $name $slew
      }
    }
  }
  set made 0
  foreach {name slew} $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set variant [cqe_vt_variant $master]
    if {$variant eq ""} {
      puts "cqe vt swap: clock slew [format %.1f $slew] ps after $name ($master), no variant to swap to"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$variant] 0]
    puts "cqe vt swap: clock slew [format %.1f $slew] ps after $name, $master to $variant"
    incr made
  }
  return $made
}
