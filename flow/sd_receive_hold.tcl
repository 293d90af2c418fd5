# RECEIVE-BIT HOLD DELAY
# The PHY may change its receive outputs right at the sd_clk edge at its pin (0 ps earliest), while
# the capture flops sit at the end of the SD clock tree, which the tree builder balances with core_clk
# behind the test clock mux. Each receive bit therefore gets a chain of HB delay cells beside its
# capture flop, one cell at a time, until its hold slack at both corners clears the flow's margin.
# (The stock hold repair stopped on these five bits with 134 ps added.)
proc cqe_receive_hold {margin max_cells} {
  set block [ord::get_db_block]
  set phy [get_cells -hierarchical -filter "ref_name == sdphy"]
  set added 0
  foreach pin_name {rx_cmd rx_dat[0] rx_dat[1] rx_dat[2] rx_dat[3]} {
    set driver [get_pins [get_full_name $phy]/$pin_name]
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      error "cqe receive hold: $pin_name has [llength $loads] loads, expected the capture flop alone"
    }
    set load [lindex $loads 0]
    set flop [sta::sta_to_db_inst [get_cells -of_objects $load]]
    lassign [$flop getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set count 0
    while {[set slack [get_property $load slack_min]] < $margin} {
      if {$count >= $max_cells} {
        puts "cqe receive hold: $pin_name still at [format %.1f $slack] ps after $count cells"
        break
      }
      set name cqe_rx_hold_[string map {[ _ ] _} $pin_name]_${count}_
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $load -location $location \
        -buffer_name $name -net_name ${name}net
      incr count
      incr added
    }
    puts "cqe receive hold: $pin_name [format %.1f [get_property $load slack_min]] ps with $count delay cells"
  }
  return $added
}
