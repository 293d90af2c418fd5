# Arcs of one port against each of the clocks named, in ps, as write_timing_model measures them, on
# paths that start and end on the same clock. An input gets its setup and hold requirement: the data delay from the port less the capture clock's
# latency, plus the register's own check, at the worst endpoint. An output gets its late
# clock-to-output delay from the clock's edge at time 0, and the delay of the wire into the port.
# Returns a dict from {kind clock} to {ps wire_ps}.
proc port_arcs {port clocks} {
  set arcs {}
  if {[get_property [get_ports $port] direction] eq "output"} {
    set path_ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 10]
    foreach path_end $path_ends {
      set clock [get_property $path_end startpoint_clock]
      if {$clock eq "" || [get_name $clock] ni $clocks || [$path_end target_clk] ne $clock} continue
      set points [get_property $path_end points]
      set value [expr {[[lindex $points end] arrival] * 1e12}]
      set wire [expr {$value - [[lindex $points end-1] arrival] * 1e12}]
      set key [list output [get_name $clock]]
      if {![dict exists $arcs $key] || $value > [lindex [dict get $arcs $key] 0]} {
        dict set arcs $key [list $value $wire]
      }
    }
    return $arcs
  }

  foreach kind {setup hold} side {max min} {
    set path_ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 4]
    foreach path_end $path_ends {
      set clock [$path_end target_clk]
      if {$clock eq "NULL" || [get_name $clock] ni $clocks || [get_property $path_end startpoint_clock] ne $clock} continue
      if {!([$path_end is_check] || [$path_end is_gated_clock] || [$path_end is_path_delay])} continue
      set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set latency [$path_end target_clk_delay]
      if {$kind eq "setup"} {
        set value [expr {($data - $latency + [$path_end margin]) * 1e12}]
      } else {
        set value [expr {($latency - $data + [$path_end margin]) * 1e12}]
      }
      set key [list $kind [get_name $clock]]
      if {![dict exists $arcs $key] || $value > [lindex [dict get $arcs $key] 0]} {
        dict set arcs $key [list $value 0.0]
      }
    }
  }
  return $arcs
}
