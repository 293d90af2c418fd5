# HOLD DELAY BEFORE FAILING ENDPOINTS
# The stock hold repair stopped adding to some endpoints in the third full pass (the receive bits,
# port flops) and ran on for half an hour. Here every endpoint under the margin gets HB delay cells
# right before its pin, in sweeps: the slacks are read once, every endpoint gets the cells that its
# deficit asks for, and the timing is read again for the next sweep. A cell that takes the pin's
# setup slack under the floor is taken out again, and that endpoint is left as it is.
# Hold binds at the slow corner here, where the tree's skew is largest, so the cells are planned with
# their slow-corner delays at a light load. Planned with fast-corner delays, a 133 ps miss took four
# HB4 cells, which cost more setup slack than the path had, and all of them came out again.
set ::cqe_hold_cells {HB4xp67_ASAP7_75t_R 80 HB3xp67_ASAP7_75t_R 62 HB2xp67_ASAP7_75t_R 46 HB1xp67_ASAP7_75t_R 30}

proc cqe_hold_plan {need} {
  # Cells whose fast-corner delays add up to the deficit, largest first.
  set plan {}
  foreach {cell delay} $::cqe_hold_cells {
    while {$need > $delay} {
      lappend plan $cell
      set need [expr {$need - $delay}]
    }
  }
  if {$need > 0} {
    lappend plan HB1xp67_ASAP7_75t_R
  }
  return $plan
}

# Pin that takes the cells for a failing endpoint. Where the fastest path comes from an input port,
# the cells go on the port's own branch, before the first cell after the port's repeaters: a
# register whose D pin is a mux (u_pointer.buf_data) then keeps its internal path's setup slack.
proc cqe_hold_pin {name} {
  set endpoint [get_pins $name]
  set path [find_timing_paths -path_delay min -to $endpoint -group_path_count 1]
  if {$path eq "" || ![get_property [get_property $path startpoint] is_port]} {
    return $endpoint
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return $pin
    }
  }
  return $endpoint
}

proc cqe_hold_delay {prefix margin setup_floor max_sweeps} {
  # prefix keeps the cell names of each stage apart, so that an undo finds only its own cell.
  set added 0
  set index 0
  set skipped {}
  for {set sweep 1} {$sweep <= $max_sweeps} {incr sweep} {
    # Endpoint names and slacks are read first: the path objects do not survive the edits.
    # Any later timing query invalidates the path objects, so only names and slacks are kept.
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      lappend found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set work {}
    foreach {name slack} $found {
      if {[get_pins -quiet $name] eq "" || [lsearch -exact $skipped $name] >= 0} {
        continue
      }
      lappend work [list $name [expr {$margin - $slack}]]
    }
    if {[llength $work] == 0} {
      break
    }
    set made {}
    foreach item $work {
      lassign $item name need
      # The plan stays within the setup slack at the cells' pin, less the floor, so that no cell has
      # to come out again: taking cells out of a routed database stops global routing (GRT-0013).
      # A plan can exceed its deficit by up to one HB1 (30 ps), hence the allowance.
      set pin [cqe_hold_pin $name]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup]} {
        set setup 1e6
      }
      set room [expr {$setup - $setup_floor - 30}]
      set plan [cqe_hold_plan [expr {min($need, $room)}]]
      if {[llength $plan] == 0} {
        lappend skipped $name
        continue
      }
      # The cells go at the pin itself: at a macro's origin, up to 40 um from its pin, an HB1 drove
      # the wire to the pin at 398 ps of slew.
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      }
      foreach cell $plan {
        set buffer ${prefix}_${index}_
        incr index
        insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name $buffer -net_name ${buffer}net
        lappend made [list $name $buffer]
        incr added
      }
    }
    # Setup check of this sweep's cells: an endpoint pushed under the floor loses its new cells.
    set undo 0
    foreach item $made {
      lassign $item name buffer
      if {[lsearch -exact $skipped $name] < 0 && [get_property [get_pins $name] slack_max] < $setup_floor} {
        lappend skipped $name
      }
    }
    foreach item $made {
      lassign $item name buffer
      if {[lsearch -exact $skipped $name] >= 0} {
        set cell [get_cells -quiet ${buffer}*]
        if {[llength $cell] != 1} {
          error "cqe hold delay: cannot find the cell $buffer inserted before $name"
        }
        remove_buffers $cell
        incr added -1
        incr undo
      }
    }
    puts "cqe hold delay: sweep $sweep, [llength $work] endpoints under $margin ps, [expr {[llength $made] - $undo}] cells kept, $undo taken out again"
  }
  set left 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    puts "cqe hold delay: [get_full_name [get_property $path endpoint]] left at [format %.1f [get_property $path slack]] ps"
    incr left
  }
  puts "cqe hold delay: $added delay cells in all, $left endpoints left under $margin ps"
  return $left
}
