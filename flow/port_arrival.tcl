# DESIGN AND ONE CORNER
set corner $::env(CQE_ARRIVAL_CORNER)
read_db $::env(CQE_ARRIVAL_DB)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# global_routing, placement, extract or a SPEF file
set parasitics $::env(CQE_ARRIVAL_PARASITICS)
if {[string match *.spef $parasitics]} {
  read_spef $parasitics
} elseif {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(CQE_ARRIVAL_REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -$parasitics
}

# CONSTRAINTS
# The SDC takes the mode from the environment, as sign-off runs it.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)

# CLOCK TREE ABOVE A PIN
# Leaf net, leaf driver and the nearest clock gate above it ("none" on the free branch).
proc clock_branch {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set leaf_net [$net getName]
  set leaf_driver "port"
  set gate "none"
  set depth 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$depth == 0} {
      set leaf_driver "[$inst getName] $master"
    }
    if {$gate eq "none" && [string match ICG* $master]} {
      set gate [$inst getName]
    }
    incr depth
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input isClocked]} {
        set next [$input getNet]
      }
    }
    if {$next eq "NULL"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return [list $leaf_net $leaf_driver $gate $depth]
}

# LATENCIES AND MEANS
# The mean is the one that the SDC's port budgets count from: every register but the macros,
# each at the midpoint of its early and late latency.
set registers [dict create]
set means [dict create]
foreach clock {core_clk reg_clk} {
  lassign [::clock_arrival::measure $clock] name pins corner_means
  dict set means $clock [sta::time_sta_ui [lindex [dict values $corner_means] 0]]
  dict for {pin corners} $pins {
    dict set registers [get_full_name $pin] [list $clock [sta::time_sta_ui [lindex [dict values $corners] 0]]]
  }
}

# PORT REGISTERS
set clock_sources [list]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set port_of [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources || [string match *_rst_n $name]} {
    continue
  }
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
      set clock_name [get_full_name $clock_pin]
      if {[dict exists $registers $clock_name] && ![dict exists $port_of $clock_name]} {
        dict set port_of $clock_name $name
      }
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach pin [get_fanin -to $port -flat -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_name [get_full_name $pin]
    if {[dict exists $registers $clock_name] && ![dict exists $port_of $clock_name]} {
      dict set port_of $clock_name $name
    }
  }
}

# REPORT
set tolerance [dict create core_clk [expr {max(30.0, 0.05 * 1111)}] reg_clk [expr {max(30.0, 0.05 * 4000)}]]
set report [open $::env(CQE_ARRIVAL_REPORT) w]
puts $report "# corner $corner, parasitics [file tail $parasitics], database [file tail $::env(CQE_ARRIVAL_DB)]"
dict for {clock mean} $means {
  puts $report "# mean $clock [format %.1f $mean] ps"
}
puts $report [format "%-60s %-22s %-8s %8s %8s  %-40s %-40s %s" register port clock latency offset leaf_net leaf_driver gate]
set rows {}
dict for {clock_pin port} $port_of {
  lassign [dict get $registers $clock_pin] clock latency
  set offset [expr {$latency - [dict get $means $clock]}]
  lassign [clock_branch $clock_pin] leaf_net leaf_driver gate depth
  lappend rows [list $clock_pin $port $clock $latency $offset $leaf_net $leaf_driver $gate]
}
foreach row [lsort -real -index 4 $rows] {
  lassign $row clock_pin port clock latency offset leaf_net leaf_driver gate
  puts $report [format "%-60s %-22s %-8s %8.1f %8.1f  %-40s %-40s %s" $clock_pin $port $clock $latency $offset $leaf_net $leaf_driver $gate]
}

# SUMMARY BY CLOCK AND BY LEAF NET
foreach clock [dict keys $means] {
  set offsets {}
  set tight 0
  set over 0
  foreach row $rows {
    if {[lindex $row 2] ne $clock} {
      continue
    }
    set offset [lindex $row 4]
    lappend offsets $offset
    if {abs($offset) > 30.0} {
      incr tight
    }
    if {abs($offset) > [dict get $tolerance $clock]} {
      incr over
    }
  }
  if {[llength $offsets] == 0} {
    continue
  }
  set line [format "%s %s: %d port registers, mean %.1f ps, offset %.1f to %.1f ps, %d beyond 30 ps, %d beyond %.1f ps" \
    $corner $clock [llength $offsets] [dict get $means $clock] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets] $tight $over [dict get $tolerance $clock]]
  puts $report "# $line"
  puts "cqe arrival: $line"
}
set branches [dict create]
foreach row $rows {
  lassign $row clock_pin port clock latency offset leaf_net leaf_driver gate
  dict lappend branches [list $leaf_net $leaf_driver $gate] $offset
}
set summary {}
dict for {key offsets} $branches {
  set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
  lappend summary [list $worst $key [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
}
puts $report "# leaf nets with port registers beyond 30 ps: net, driver, gate, registers, offsets"
foreach item [lsort -real -decreasing -index 0 $summary] {
  lassign $item worst key low high count
  if {$worst <= 30.0} {
    break
  }
  lassign $key leaf_net leaf_driver gate
  puts $report [format "#   %-40s %-40s %-40s %4d %7.1f %7.1f" $leaf_net $leaf_driver $gate $count $low $high]
}
close $report

# SLACK AT THIS CORNER
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_checks -path_delay max -format end -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -format end -group_path_count 5 -endpoint_path_count 1
