source scripts/load_block.tcl
source scripts/port_arcs.tcl
set out $::env(HANDOFF_OUT)
file mkdir $out

# CONSTRAINTS
# The functional mode without the board driver, as the timing models are written. The board load
# stays, and the wrapper puts the same load on the model's outputs. write_timing_model sets the
# derates aside while it measures, so they are taken off here as well.
set ::cqe_timing_view 1
set sdc_mode func
source flow/cqe.sdc
unset_timing_derate

# OUTLINE AND TRACKS
# Coordinates are kept in nm from the lower left corner of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc nm {value origin} {
  global dbu
  return [expr {round(($value - $origin) * 1000.0 / $dbu)}]
}
set facts [open $out/block.tcl w]
puts $facts [list set die_nm [list [nm [$die xMax] [$die xMin]] [nm [$die yMax] [$die yMin]]]]

set tracks {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set patterns {}
  if {[$layer getDirection] eq "HORIZONTAL"} {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lassign [$grid getGridPatternY $i] start count step
      lappend patterns [list [nm $start [$die yMin]] $count [nm $step 0]]
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lassign [$grid getGridPatternX $i] start count step
      lappend patterns [list [nm $start [$die xMin]] $count [nm $step 0]]
    }
  }
  dict set tracks [$layer getName] [list [$layer getDirection] $patterns]
}
puts $facts [list set tracks $tracks]

# PORTS
set ports {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [nm [$box xMin] [$die xMin]] [nm [$box yMin] [$die yMin]] \
        [nm [$box xMax] [$die xMin]] [nm [$box yMax] [$die yMin]]]
    }
  }
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $shapes]
}
puts $facts [list set ports $ports]

# WRAPPER
# A top with one instance of the block and every signal port wired through, buses kept whole.
set buses {}
set directions {}
dict for {name port} $ports {
  lassign $port direction use
  if {$use in {POWER GROUND}} continue
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
  dict set directions [regsub {\[\d+\]$} $name {}] [string tolower $direction]
}
set wrapper [open $out/cqe_wrapper.v w]
puts $wrapper "module cqe_wrapper ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $wrapper "  [dict get $directions $base] $range$base;"
}
set connections {}
foreach base [dict keys $buses] {
  lappend connections ".$base\($base\)"
}
puts $wrapper "  cqe u_cqe ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

# CLOCKS
# Only clocks that enter at a port have arcs in the model. sd_clk starts inside, at the PHY.
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]]} {
      dict set clocks [get_name $clock] [list $name [expr {[$clock period] * 1e12}]]
    }
  }
}
puts $facts [list set clocks $clocks]

# PORT ARCS
# Every signal port but the clocks, with the constraints' own load at each output.
set clock_ports {}
dict for {clock entry} $clocks {
  lappend clock_ports [lindex $entry 0]
}
set arcs {}
set loads {}
foreach name [dict keys $ports] {
  lassign [dict get $ports $name] direction use
  if {$use in {POWER GROUND} || $direction eq "INOUT" || $name in $clock_ports} continue
  dict set arcs $name [port_arcs $name [dict keys $clocks]]
  if {$direction eq "OUTPUT"} {
    dict set loads $name [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]
  }
}
puts $facts [list set arcs $arcs]
puts $facts [list set loads $loads]
close $facts
