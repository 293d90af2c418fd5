# TEST CLOCK TAP
# In shift mode the SD domain runs on core_clk through the test clock mux. The tree builder balanced
# the mux input as one more leaf of the core tree and put a chain of delay buffers before it, so the
# SD flops were clocked about 650 ps after the core flops at the slow corner and every path between
# the domains failed hold in shift mode. The mux input is moved to the net on the core tree's path
# whose shift-mode arrivals at the SD flops come nearest the core flops' mean, and the delay buffers
# left without load are removed. Functional timing is unchanged, since scan_mode blocks this input.

proc cqe_tap_mean {pattern} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical $pattern] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "cqe shift tap: no clocked pin matches $pattern"
  }
  return [expr {$sum / $count}]
}

# Mean arrival in shift mode of the SD flops and of the core flops, in ps.
proc cqe_tap_skew {} {
  set_case_analysis 1 [get_ports scan_mode]
  set sd [cqe_tap_mean u_sd.*/CLK]
  set core [cqe_tap_mean u_order.*/CLK]
  set_case_analysis 0 [get_ports scan_mode]
  return [list $sd $core]
}

proc cqe_driver_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# Every net on the tree's path from this net up to the port.
proc cqe_nets_to_root {net} {
  set nets [list $net]
  while {[set driver [cqe_driver_of $net]] ne ""} {
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    lappend nets $net
  }
  return $nets
}

# Delay buffers left without load between a tap's old net and its new one are removed.
proc cqe_remove_idle_chain {home best} {
  set removed 0
  set net [sta::sta_to_db_net $home]
  while {$net ne "NULL" && [$net getName] ne [get_full_name $best]} {
    set loads 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      } elseif {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

proc cqe_shift_clock_tap {} {
  # MUX INPUT
  # The SD tree's root net is clk_sd. Its driver and the gates right behind it form the mux; the
  # input among them that a core_clk tree net drives is the one to move.
  set root [get_nets clk_sd]
  set mux_pins [get_pins -of_objects [get_cells -of_objects [cqe_driver_of $root]] -filter "direction == input"]
  foreach pin $mux_pins {
    set driver [cqe_driver_of [get_nets -of_objects $pin]]
    if {$driver ne "" && ![string match *core_clk* [get_full_name $driver]]} {
      lappend mux_pins {*}[get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
  }
  set tap ""
  foreach pin $mux_pins {
    set net [get_nets -of_objects $pin]
    set driver [cqe_driver_of $net]
    if {[get_full_name $net] eq "core_clk" || ($driver ne "" && [string match *core_clk* [get_full_name $driver]])} {
      set tap $pin
    }
  }
  if {$tap eq ""} {
    error "cqe shift tap: no input of the test clock mux is on the core_clk tree"
  }

  set home [get_nets -of_objects $tap]
  set candidates [cqe_nets_to_root $home]

  lassign [cqe_tap_skew] sd core
  set best $home
  set best_skew [expr {abs($sd - $core)}]
  puts [format "cqe shift tap: on %s SD flops %.1f ps, core flops %.1f ps" [get_full_name $home] $sd $core]
  set iterm [sta::sta_to_db_pin $tap]
  foreach net [lrange $candidates 1 end] {
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
    est::estimate_parasitic_net $net
    lassign [cqe_tap_skew] sd core
    puts [format "cqe shift tap: on %s SD flops %.1f ps, core flops %.1f ps" [get_full_name $net] $sd $core]
    if {abs($sd - $core) < $best_skew} {
      set best $net
      set best_skew [expr {abs($sd - $core)}]
    }
  }
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $best]
  est::estimate_parasitic_net $best

  set removed [cqe_remove_idle_chain $home $best]
  puts [format "cqe shift tap: test clock mux on %s (%.1f ps from the core mean), %d delay buffers removed" \
    [get_full_name $best] $best_skew $removed]
}

# FREE CORE BRANCH
# The free branch starts at a clock gate held open, so that it has the gate cell delay of the gated
# branch. The tree builder put a chain of about 85 delay buffers before that gate, and its 74 flops
# were clocked about 450 ps after the gated flops at the slow corner. The gate's clock input is
# moved up the core tree to the net whose arrivals at the free flops come nearest the gated flops'
# mean, and the delay buffers left without load are removed.

proc cqe_free_flop_pins {root} {
  # Clock pins below the free gate, through the tree's buffers.
  set pins {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc cqe_pins_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cqe free tap: no clock arrival below the free gate"
  }
  return [expr {$sum / $count}]
}

proc cqe_free_clock_tap {} {
  set gate [get_cells -of_objects [cqe_driver_of [get_nets clk_core]]]
  if {![string match ICG* [get_property $gate ref_name]]} {
    error "cqe free tap: clk_core is not driven by a clock gate"
  }
  set tap [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set flops [cqe_free_flop_pins [get_nets clk_core]]
  set home [get_nets -of_objects $tap]
  set free [cqe_pins_mean $flops]
  set core [cqe_tap_mean u_order.*/CLK]
  puts [format "cqe free tap: on %s free flops %.1f ps, gated flops %.1f ps" [get_full_name $home] $free $core]

  # The chain's arrivals fall toward the root, so the net whose arrival lies nearest the gate's own
  # less the skew is found first, and only it and its neighbors are tried.
  set target [expr {[get_property $tap arrival_max_rise] - ($free - $core)}]
  set candidates [cqe_nets_to_root $home]
  set nearest 0
  set nearest_gap 1e30
  for {set k 0} {$k < [llength $candidates]} {incr k} {
    set driver [cqe_driver_of [lindex $candidates $k]]
    set arrival [expr {$driver eq "" ? 0.0 : [get_property $driver arrival_max_rise]}]
    if {abs($arrival - $target) < $nearest_gap} {
      set nearest $k
      set nearest_gap [expr {abs($arrival - $target)}]
    }
  }
  set best $home
  set best_skew [expr {abs($free - $core)}]
  set iterm [sta::sta_to_db_pin $tap]
  for {set k [expr {max(1, $nearest - 2)}]} {$k <= min([llength $candidates] - 1, $nearest + 2)} {incr k} {
    set net [lindex $candidates $k]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
    est::estimate_parasitic_net $net
    set free [cqe_pins_mean $flops]
    set core [cqe_tap_mean u_order.*/CLK]
    puts [format "cqe free tap: on %s free flops %.1f ps, gated flops %.1f ps" [get_full_name $net] $free $core]
    if {abs($free - $core) < $best_skew} {
      set best $net
      set best_skew [expr {abs($free - $core)}]
    }
  }
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $best]
  est::estimate_parasitic_net $best
  set removed [cqe_remove_idle_chain $home $best]
  puts [format "cqe free tap: free clock gate on %s (%.1f ps from the gated mean), %d delay buffers removed" \
    [get_full_name $best] $best_skew $removed]
}
