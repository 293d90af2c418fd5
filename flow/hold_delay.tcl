# HOLD DELAY BEFORE FAILING ENDPOINTS
# The stock hold repair leaves some endpoints failing without adding to them (the receive bits and
# port flops in the third full pass). Each endpoint still under the margin gets HB delay cells right
# before its pin, one at a time, as long as its setup slack stays above the setup floor.
proc cqe_hold_delay {margin setup_floor max_cells} {
  # Endpoint names are taken first: the path objects do not survive the edits.
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set added 0
  set left 0
  set index 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "cqe hold delay: $name is a port, left to the port budget"
      incr left
      continue
    }
    set count 0
    while {[set hold [get_property $pin slack_min]] < $margin} {
      set setup [get_property $pin slack_max]
      set need [expr {$margin - $hold}]
      set cell [expr {$need > 40 ? "HB4xp67_ASAP7_75t_R" : ($need > 20 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R")}]
      if {$count >= $max_cells || $setup < $setup_floor + 2 * $need} {
        puts "cqe hold delay: $name left at [format %.1f $hold] ps (setup [format %.1f $setup] ps, $count cells)"
        incr left
        break
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      set buffer cqe_hold_${index}
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      incr index
      incr count
      incr added
    }
  }
  puts "cqe hold delay: [llength $names] endpoints under $margin ps, $added delay cells added, $left left"
  return $left
}
