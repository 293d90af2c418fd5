# HOLD MISSES OF THE SIGN-OFF RUN ON THE ROUTED DATABASE
# The ECO stage times one mode (functional, scan_en free) on placement parasitics. On the seventh
# pass's routed database that saw 12 endpoints under 5 ps, while the sign-off command's timing
# check on the same database, with extracted parasitics, found hold misses in both modes at every
# corner: up to -47 ps at SS (func) and 38 endpoints at FF (shift), among them the first stages of
# the crossing synchronizers, which only shift mode times within one clock.
# This step reads the sign-off command's per-endpoint slacks of that run (sta.tsv of each mode and
# corner in its timing folder, made by `make eco-timing`) and gives every endpoint under the margin
# the delay cells that its worst corner asks for, within the setup slack at the cells' pin that this
# session times on the sign-off run's extracted parasitics.

# Delays of the HB cells in ps, the smaller of rise and fall, at a 10 ps input slew and a 0.72 fF load,
# from the kit's RVT Liberty of each corner, with the sign-off constraints' early derate of 0.95
# (the constraints, section Derates). Largest cell first. Each cell sits at its pin and drives one
# input and a short wire. The table first used a 1.5 fF load, and on the eighth pass one HB1 at the
# PHY's transmit pins gained 11.4 to 12.9 ps at FF against the 19.6 ps planned, which left
# u_phy/tx_dat[3] at +0.1 ps; the median endpoint fell 8 ps short of its plan.
set ::cqe_so_hold_delays {
  SS {HB4xp67_ASAP7_75t_R 71.0 HB3xp67_ASAP7_75t_R 54.9 HB2xp67_ASAP7_75t_R 40.1 HB1xp67_ASAP7_75t_R 26.9}
  TT {HB4xp67_ASAP7_75t_R 48.5 HB3xp67_ASAP7_75t_R 37.7 HB2xp67_ASAP7_75t_R 27.8 HB1xp67_ASAP7_75t_R 18.9}
  FF {HB4xp67_ASAP7_75t_R 35.9 HB3xp67_ASAP7_75t_R 27.9 HB2xp67_ASAP7_75t_R 20.7 HB1xp67_ASAP7_75t_R 14.1}
}
# Late delays at SS for the setup cost: the larger of rise and fall, with the late derate of 1.05,
# still at the 1.5 fF load, which errs on the safe side.
set ::cqe_so_setup_cost {HB4xp67_ASAP7_75t_R 117.9 HB3xp67_ASAP7_75t_R 90.3 HB2xp67_ASAP7_75t_R 64.9 HB1xp67_ASAP7_75t_R 42.3}

# Slacks in ps by endpoint from the sign-off run's timing folder: hold by corner (worst over modes)
# and setup (worst over modes and corners). Every mode must have its three corners, and every line
# of kind "slack" must parse.
proc cqe_so_read {timing_dir {shifts {}}} {
  set hold [dict create]
  set setup [dict create]
  set modes [glob -nocomplain -type d -directory $timing_dir *]
  if {[llength $modes] == 0} {
    error "cqe eco: no mode folder in $timing_dir"
  }
  foreach mode $modes {
    foreach corner {SS TT FF} {
      set path [file join $mode $corner sta.tsv]
      if {![file exists $path]} {
        error "cqe eco: $path is missing"
      }
      set file [open $path]
      set count 0
      while {[gets $file line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack"} {
          continue
        }
        lassign $fields - - kind - value endpoint
        if {$kind ni {setup hold} || ![string is double -strict $value] || $endpoint eq ""} {
          continue
        }
        set ps [expr {$value * 1000.0}]
        incr count
        if {$kind eq "hold"} {
          if {![dict exists $hold $endpoint $corner] || $ps < [dict get $hold $endpoint $corner]} {
            dict set hold $endpoint $corner $ps
          }
        } elseif {![dict exists $setup $endpoint] || $ps < [dict get $setup $endpoint]} {
          dict set setup $endpoint $ps
        }
      }
      close $file
      if {$count == 0} {
        error "cqe eco: no setup or hold slack in $path"
      }
    }
  }
  # Each endpoint's hold moves by what this session's swaps moved it (cqe_so_hold_shifts).
  dict for {endpoint by_corner} $shifts {
    if {![dict exists $hold $endpoint]} {
      continue
    }
    dict for {corner shift} $by_corner {
      if {[dict exists $hold $endpoint $corner]} {
        dict set hold $endpoint $corner [expr {[dict get $hold $endpoint $corner] + $shift}]
      }
    }
  }
  return [list $hold $setup]
}

# HOLD MOVED BY THE SWAP STEP
# The threshold-voltage swaps (flow/eco_vt_swap.tcl) run after the sign-off run that the plan reads,
# and a swapped clock buffer moves the hold slack of every register that it clocks. On the twelfth
# pass the swap of clkbuf_2_3_0_clk_sd_regs (BUFx8, RVT to SLVT, for clock slew) made the launch
# clock of u_sd.cmd_data about 25 ps earlier at SS, 14 ps at TT and 6 ps at FF; the 137 endpoints of
# u_cmd_fifo.storage_q that it feeds, whose sign-off slacks of 11 to 31 ps had got no cell, ended
# at +4.7 ps at SS and +4.6 ps at FF. This session's hold slack of each endpoint under the window,
# at its two corners, is read before and after the swaps, on the same extracted parasitics (a swap
# keeps every wire). Returns a dictionary of endpoint -> {corner ps}.
proc cqe_so_session_hold {window} {
  set out [dict create]
  foreach corner {slow fast} {
    # Names and slacks first: a timing query invalidates path objects.
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $window \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      dict set out [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
    }
  }
  return $out
}

# The shift of each endpoint that has a slack under the window at a corner both before and after:
# SS takes the slow corner's, FF the fast corner's and TT their mean (on the twelfth pass's swap,
# the mean of 25 and 6 ps is 15.5, against 14 measured at TT). An endpoint seen on one side only
# moved across the window and is counted; the plan then reads its sign-off slack as it is.
proc cqe_so_hold_shifts {before after} {
  set shifts [dict create]
  set one_sided 0
  set moved 0
  set worst 0.0
  foreach endpoint [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set by_corner {}
    foreach {corner name} {slow SS fast FF} {
      if {[dict exists $before $endpoint $corner] && [dict exists $after $endpoint $corner]} {
        lappend by_corner $name [expr {[dict get $after $endpoint $corner] - [dict get $before $endpoint $corner]}]
      } elseif {[dict exists $before $endpoint $corner] || [dict exists $after $endpoint $corner]} {
        incr one_sided
      }
    }
    if {[llength $by_corner] == 4} {
      lappend by_corner TT [expr {([dict get $by_corner SS] + [dict get $by_corner FF]) / 2.0}]
    }
    set large 0
    foreach {name shift} $by_corner {
      if {abs($shift) > 0.5} {
        set large 1
      }
      set worst [expr {min($worst, $shift)}]
    }
    if {$large} {
      dict set shifts $endpoint $by_corner
      incr moved
    }
  }
  puts "cqe eco: hold moved by the swap step at $moved endpoints (worst [format %.1f $worst] ps), $one_sided endpoint corners seen on one side of the window only"
  return $shifts
}

# Cells that cover each corner's deficit: planned at the corner with the largest deficit against
# its delays, then topped up with HB1 cells until every corner is covered.
proc cqe_so_plan {needs} {
  set worst_corner ""
  set worst_ratio 0
  foreach {corner need} $needs {
    set hb1 [lindex [dict get $::cqe_so_hold_delays $corner] end]
    if {$need / $hb1 > $worst_ratio} {
      set worst_ratio [expr {$need / $hb1}]
      set worst_corner $corner
    }
  }
  set plan {}
  if {$worst_corner eq ""} {
    return $plan
  }
  set need [dict get $needs $worst_corner]
  foreach {cell delay} [dict get $::cqe_so_hold_delays $worst_corner] {
    while {$need > $delay} {
      lappend plan $cell
      set need [expr {$need - $delay}]
    }
  }
  if {$need > 0} {
    lappend plan HB1xp67_ASAP7_75t_R
  }
  foreach {corner need} $needs {
    set delays [dict get $::cqe_so_hold_delays $corner]
    while {[cqe_so_sum $plan $delays] < $need} {
      lappend plan HB1xp67_ASAP7_75t_R
    }
  }
  return $plan
}

proc cqe_so_sum {plan delays} {
  set sum 0.0
  foreach cell $plan {
    set sum [expr {$sum + [dict get $delays $cell]}]
  }
  return $sum
}

# Step one, with the sign-off run's extracted parasitics loaded: every endpoint under the margin, the
# pin that takes its cells, their plan and the setup slack at that pin less the floor. Returns a list
# of {endpoint pin needs plan room}.
# Shifts, when given, are what the swap step moved each endpoint (cqe_so_hold_shifts).
proc cqe_so_hold_plan {timing_dir margin setup_floor {shifts {}}} {
  lassign [cqe_so_read $timing_dir $shifts] hold setup
  set items {}
  foreach endpoint [dict keys $hold] {
    set needs {}
    foreach {corner slack} [dict get $hold $endpoint] {
      if {$slack < $margin} {
        lappend needs $corner [expr {$margin - $slack}]
      }
    }
    if {[llength $needs] == 0} {
      continue
    }
    if {[get_pins -quiet $endpoint] eq ""} {
      error "cqe eco: endpoint $endpoint of the sign-off run is not in the design"
    }
    set so_setup [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : 1e6}]
    # Paths up to 15 ps above the margin count for the pin, because routing every net afresh moves
    # hold slack. On the tenth pass the branch of fl_req_ready[1] through _84940_ into the OA21
    # before u_backend.g_port[1].o_valid was above the margin here, its cells went on the gate's
    # other input, and that branch ended at -1.4 ps at FF in shift mode.
    lappend items [list $endpoint [get_full_name [cqe_hold_pin $endpoint [expr {$margin + 15}]]] $needs [cqe_so_plan $needs] 0 $so_setup]
  }
  return [cqe_so_rooms $items $setup_floor]
}

# Setup slack at each item's pin, less the floor, read again (after the swap step). A pin that this
# session's functional timing leaves unconstrained (the first stage of a crossing synchronizer, timed
# within one clock in shift mode only) takes the sign-off run's setup slack at its endpoint.
proc cqe_so_rooms {items setup_floor} {
  set out {}
  foreach item $items {
    lassign $item endpoint pin needs plan - so_setup
    set room [get_property [get_pins $pin] slack_max]
    if {![string is double -strict $room] || $room > 1e5} {
      set room [expr {$pin eq $endpoint ? $so_setup : 1e6}]
    }
    lappend out [list $endpoint $pin $needs $plan [expr {$room - $setup_floor}] $so_setup]
  }
  return $out
}

# Setup targets for the swap step: an endpoint whose cells go on its own pin and whose plan costs
# more than its room asks for the plan's cost above the floor.
proc cqe_so_setup_targets {items setup_floor} {
  set targets [dict create]
  foreach item $items {
    lassign $item endpoint pin needs plan room
    set cost [cqe_so_sum $plan $::cqe_so_setup_cost]
    if {$pin eq $endpoint && $cost > $room} {
      dict set targets $endpoint [expr {$setup_floor + $cost + 2.0}]
    }
  }
  return $targets
}

# Step two, on placement parasitics with the cells of the routed database locked: the cells of each
# plan that fit in the room go in at the pin.
proc cqe_signoff_hold {items margin} {
  set index 0
  set added 0
  set short {}
  foreach item $items {
    lassign $item endpoint pin needs plan room
    while {[llength $plan] > 0 && [cqe_so_sum $plan $::cqe_so_setup_cost] > $room} {
      set plan [lrange $plan 0 end-1]
    }
    set covered 1
    foreach {corner need} $needs {
      if {[cqe_so_sum $plan [dict get $::cqe_so_hold_delays $corner]] < $need} {
        set covered 0
      }
    }
    if {!$covered} {
      lappend short $endpoint
    }
    set sta_pin [get_pins $pin]
    lassign [[sta::sta_to_db_pin $sta_pin] getAvgXY] found x y
    if {!$found} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $sta_pin]] getLocation] x y
    }
    foreach cell $plan {
      set buffer cqe_hold_so_${index}_
      incr index
      insert_buffer -buffer_cell $cell -load_pins $sta_pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $buffer -net_name ${buffer}net
      incr added
    }
    puts "cqe eco: sign-off hold $endpoint needs [join $needs { }] ps, [llength $plan] cells at $pin, setup room [format %.1f $room] ps"
  }
  puts "cqe eco: sign-off hold, [llength $items] endpoints under $margin ps, $added delay cells, [llength $short] short of their need for setup room"
  foreach endpoint $short {
    puts "cqe eco: sign-off hold short: $endpoint"
  }
}
