# SETTINGS
set ::cqe_balance_cells {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
# Clock pin slew at the slow corner, which stays above the typical one that the 60 ps limit is for.
set ::cqe_balance_slew 60
set ::cqe_balance_inputs {sq_* cq_* ptr_* sdd_* fl_* scan_in*}
set ::cqe_balance_outputs {sq_* cq_* ptr_* sdd_* fl_* scan_out*}
set ::cqe_balance_index 0
# Dead band: a group already within the sign-off rule (30 ps or 5% of the period) is left alone,
# even where it lies beyond the target that an edit aims at. On the third pass's copy, a gate that
# other groups' edits moved from within the target to 26 ps took a delay cell and broke hold on
# its output registers.
set ::cqe_balance_rule 30

# PORT REGISTERS
proc cqe_port_clock_pins {clock} {
  set registers [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set registers $cell 1
  }
  set found [dict create]
  foreach pin [get_fanout -from [get_ports -filter "direction == input" $::cqe_balance_inputs] -flat -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output" $::cqe_balance_outputs] -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set found [get_full_name $pin] 1
    }
  }
  sta::worst_slack_cmd max
  set pins {}
  foreach name [dict keys $found] {
    set pin [get_pins $name]
    # A register on another clock through the test clock mux is left out.
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $registers [get_cells -of_objects $pin]] && [dict exists $times $clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mid arrival of each corner in ps, as the SDC's mean counts it.
proc cqe_pin_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict map {corner seconds} [dict get $times $clock] { expr {$seconds * 1e12} }]
}

proc cqe_means {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict map {corner seconds} $means { expr {$seconds * 1e12} }]
}

# Worst distance from the mean over the pins and corners, or 1e9 where a clock pin is too slow.
proc cqe_group_cost {pins clock means} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach pin $pins {
    if {[get_property $pin slew_max_rise] > $::cqe_balance_slew} {
      return 1e9
    }
    dict for {corner time} [cqe_pin_arrival $pin $clock] {
      set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
    }
  }
  return $worst
}

proc cqe_group_offset {pins clock means} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    dict for {corner time} [cqe_pin_arrival $pin $clock] {
      set sum [expr {$sum + $time - [dict get $means $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc cqe_is_buffer {cell} {
  return [string match {BUF*} [get_property $cell ref_name]]
}

proc cqe_clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# Clock pins of the registers below a clock cell output, through buffers and gates.
proc cqe_sinks_below {pin} {
  set sinks {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[cqe_is_buffer $cell] || [string match ICG* $master]} {
      lappend sinks {*}[cqe_sinks_below [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $load is_clock]} {
      lappend sinks $load
    }
  }
  return $sinks
}

# Nearest clock gate above a register.
proc cqe_gate_above {pin} {
  set driver [cqe_clock_driver $pin]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return $cell
    }
    if {![cqe_is_buffer $cell]} {
      return ""
    }
    set driver [cqe_clock_driver [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

# GROUPS
# A gate whose registers are at least nine tenths port registers moves as a whole.
proc cqe_balance_groups {pins} {
  set by_gate [dict create]
  foreach pin $pins {
    set gate [cqe_gate_above $pin]
    dict lappend by_gate [expr {$gate eq "" ? "" : [get_full_name $gate]}] $pin
  }
  set groups {}
  dict for {gate members} $by_gate {
    if {$gate ne ""} {
      set sinks [cqe_sinks_below [get_pins $gate/GCLK]]
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"]
      set nested [get_cells -quiet -of_objects $loads -filter "ref_name =~ ICG*"]
      if {[llength $nested] == 0 && [llength $members] >= 0.9 * [llength $sinks]} {
        lappend groups [list gate [list [get_pins $gate/CLK]] $members]
        continue
      }
    }
    set by_net [dict create]
    foreach pin $members {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net leaf_pins} $by_net {
      lappend groups [list leaf $leaf_pins $leaf_pins]
    }
  }
  return $groups
}

# EDITS
proc cqe_centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# The cells are made in odb and legalized by the stage's detailed placement. The resizer's own
# insert_buffer refuses to run once a pin has been moved by odb (EST-0104).
proc cqe_insert_delay {pins cell {location ""}} {
  set block [ord::get_db_block]
  set name cqe_port_clock_[incr ::cqe_balance_index]
  while {[$block findInst $name] ne "NULL"} {
    set name cqe_port_clock_[incr ::cqe_balance_index]
  }
  set input [get_nets -of_objects [lindex $pins 0]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set dbu [$block getDbUnitsPerMicron]
  if {$location eq ""} {
    set location [cqe_centroid $pins]
  }
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect [sta::sta_to_db_net $input]
  [$inst findITerm Y] connect $output
  cqe_connect $pins [get_nets ${name}_net]
  est::estimate_parasitic_net $input
  return $name
}

proc cqe_resize_delay {name cell} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $cell]
  est::estimate_parasitic_net [get_nets ${name}_net]
  est::estimate_parasitic_net [get_nets -of_objects [get_pins $name/A]]
}

proc cqe_remove_delay {name} {
  set block [ord::get_db_block]
  set input [get_nets -of_objects [get_pins $name/A]]
  cqe_connect [get_pins -of_objects [get_nets ${name}_net] -filter "direction == input"] $input
  odb::dbInst_destroy [$block findInst $name]
  odb::dbNet_destroy [$block findNet ${name}_net]
  est::estimate_parasitic_net $input
}

proc cqe_connect {pins net} {
  set touched [list $net]
  foreach pin $pins {
    set old [get_nets -of_objects $pin]
    if {[lsearch -exact $touched $old] < 0} {
      lappend touched $old
    }
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
  }
  foreach each $touched {
    est::estimate_parasitic_net $each
  }
}

# Nets above the pins, one for each buffer passed, up to the first cell that is not a buffer.
proc cqe_nets_above {pin} {
  set nets {}
  set driver [cqe_clock_driver $pin]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    if {![cqe_is_buffer $cell]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    lappend nets [get_nets -of_objects $input]
    set driver [cqe_clock_driver $input]
  }
  return $nets
}

# A candidate that brings the group within target wins over one that does not, and among those that
# do, the one that moves it least wins, which disturbs the paths around it least.
proc cqe_better {cost best target} {
  if {$cost <= $target} {
    return [expr {$best > $target || $cost > $best}]
  }
  return [expr {$cost < $best - 1.0}]
}

# Delay cell that leaves the group best placed against best_cost.
proc cqe_best_delay {pins registers clock means target best_cost_name {location ""}} {
  upvar $best_cost_name best_cost
  set chosen ""
  set name [cqe_insert_delay $pins [lindex $::cqe_balance_cells 0] $location]
  foreach cell $::cqe_balance_cells {
    cqe_resize_delay $name $cell
    set cost [cqe_group_cost $registers $clock $means]
    if {[cqe_better $cost $best_cost $target]} {
      set best_cost $cost
      set chosen $cell
    }
  }
  cqe_remove_delay $name
  return $chosen
}

# One group: try each candidate and keep the best. Returns a line for the log.
proc cqe_balance_group {group clock means target} {
  lassign $group kind edit_pins registers
  set start [cqe_group_cost $registers $clock $means]
  if {$start <= max($target, $::cqe_balance_rule)} {
    return ""
  }
  set offset [cqe_group_offset $registers $clock $means]
  set home [get_nets -of_objects [lindex $edit_pins 0]]
  set best_cost $start
  set best {}
  if {$offset < 0} {
    set cell [cqe_best_delay $edit_pins $registers $clock $means $target best_cost]
    if {$cell ne ""} {
      set best [list {} $cell]
    }
  } else {
    # A tap higher up gets its own cell, first beside the net's driver, so that the long wire to the
    # group does not load the tree above, then beside the group, where the driver is too far away.
    foreach net [cqe_nets_above [lindex $edit_pins 0]] {
      set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      cqe_connect $edit_pins $net
      foreach location [list [lmap value [$driver getLocation] { expr {$value / double($dbu)} }] [cqe_centroid $edit_pins]] {
        set cell [cqe_best_delay $edit_pins $registers $clock $means $target best_cost $location]
        if {$cell ne ""} {
          set best [list $net $cell $location]
        }
      }
      if {[cqe_group_offset $registers $clock $means] < -$target} {
        break
      }
    }
    cqe_connect $edit_pins $home
  }
  if {$best eq ""} {
    return [format "%-5s %-44s %4d registers at %6.1f ps, no better edit" $kind [get_full_name [lindex $edit_pins 0]] [llength $registers] $start]
  }
  lassign $best net cell location
  set edit ""
  if {$net ne ""} {
    cqe_connect $edit_pins $net
    append edit "on [get_full_name $net] "
  }
  append edit "[cqe_insert_delay $edit_pins $cell $location] $cell"
  return [format "%-5s %-44s %4d registers from %6.1f to %6.1f ps: %s" $kind [get_full_name [lindex $edit_pins 0]] \
    [llength $registers] $start [cqe_group_cost $registers $clock $means] $edit]
}

# BALANCE
# Port budgets count from the mean clock arrival, so a group that ends more than target from it is
# edited. A late group is fed from higher up the tree through a cell of its own, and an early group
# gets a delay cell. Each candidate is timed, and the group keeps the one that leaves it nearest.
proc cqe_balance_port_clocks {clock target rounds} {
  set pins [cqe_port_clock_pins $clock]
  for {set round 1} {$round <= $rounds} {incr round} {
    # Each round starts from a fresh estimate, since one group's edit moves its neighbours too.
    estimate_parasitics -placement
    set means [cqe_means $clock]
    set edits 0
    foreach group [cqe_balance_groups $pins] {
      set line [cqe_balance_group $group $clock $means $target]
      if {$line ne ""} {
        puts "cqe balance: round $round $line"
        if {![string match "*no better edit" $line]} {
          incr edits
        }
      }
    }
    puts "cqe balance: round $round, $edits edits"
    if {$edits == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set worst [cqe_group_cost $pins $clock [cqe_means $clock]]
  puts "cqe balance: [llength $pins] port registers of $clock within [format %.1f $worst] ps of the mean"
}

# HOLD CELLS LEFT OVER
# Input port paths into late registers were padded for hold. Once those registers are clocked near
# the mean, the padding costs setup, so the hold cells before each failing endpoint are taken out one
# at a time, nearest the endpoint first, and put back where hold then drops under the margin.
proc cqe_trim_hold_cells {prefix margin} {
  set removed 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach name $endpoints {
    set pin [get_pins $name]
    while {[get_property $pin slack_max] < 0} {
      set driver [cqe_clock_driver $pin]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {![string match $prefix* $cell_name] || [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] != 1} {
        break
      }
      set master [get_property $cell ref_name]
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      # remove_buffers with an empty list takes out every buffer of the design.
      remove_buffers $cell
      if {[get_property $pin slack_min] < $margin} {
        insert_buffer -buffer_cell $master -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -load_pins $pin -buffer_name ${cell_name}_ -net_name ${cell_name}_net
        break
      }
      incr removed
    }
  }
  puts "cqe trim: $removed hold cells taken out before [llength $endpoints] setup endpoints"
  return $removed
}
