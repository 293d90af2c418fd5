source $::env(SCRIPTS_DIR)/util.tcl
set eco_dir [file dirname [file normalize [info script]]]

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
# ECO_EDIT_ONLY stops the run before detailed routing and writes the edited database, for a trial.
set edit_only [expr {[info exists ::env(ECO_EDIT_ONLY)] && $::env(ECO_EDIT_ONLY)}]

# CONSTRAINTS
# The SDC is read after the parasitics, so that its reference register for port budgets is chosen
# on this database.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns -min

# SUPPLY VIAS AT MACRO PIN EDGES
# Detailed routing takes them out before it starts (flow/pin_edge_vias.tcl); a database routed before
# that still has them. The wires of the signal nets that the router's last report shows in the bands
# are taken out too, and routed again from their guides.
source $::env(CQE_FLOW_DIR)/pin_edge_vias.tcl
set band_boxes [cqe_pin_edge_bands 0.3]
cqe_remove_pin_edge_vias $band_boxes
set rerouted 0
set report [open $::env(ECO_DRC_REPORT)]
set nets {}
set scale [$block getDbUnitsPerMicron]
while {[gets $report line] >= 0} {
  if {[regexp {srcs: (.*)} $line -> sources]} {
    set names [regexp -all -inline {net:(\S+)} $sources]
  } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    if {[cqe_in_band $band_boxes [expr {$x0 * $scale - 1}] [expr {$y0 * $scale - 1}] [expr {$x1 * $scale + 1}] [expr {$y1 * $scale + 1}]]} {
      foreach {match name} $names {
        if {$name ni {VDD VSS}} {
          dict set nets $name 1
        }
      }
    }
  }
}
close $report
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "cqe eco: net $name of the router's report is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "cqe eco: wires of $rerouted signal nets at macro pin edges taken out"

# STARTING POINT
# Each net's pins and each cell's place are kept, so that the wires of every changed net can be
# taken out before detailed routing.
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Every cell already placed is locked, so that the legalizer moves only new cells. The legalizer is
# run once here as well: buffer insertion crashes in it (DPL, SIGFPE) until it has been set up.
# Names are kept rather than handles, since repair takes some of these cells out again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
detailed_placement

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement

# HOLD CELLS AND SETUP
# Hold misses get delay cells (flow/hold_delay.tcl). Timing reads placement parasitics throughout: a
# database read from disk carries no global route, so estimates from it are empty (EST-0104).
source $::env(CQE_FLOW_DIR)/hold_delay.tcl
# Delay cells are planned here with their slow-corner delays (light load). On the fifth pass the
# port-input flops of the completion port missed hold at the slow corner by up to 125 ps with 375 ps
# of setup slack: planned with fast-corner delays they took four HB4 cells, which at the slow
# corner cost more than the setup slack, so the sweep took them out again. Planned slow, the
# cells fall short at the fast corner instead, and the next sweep adds what is left.
set ::cqe_hold_cells {HB4xp67_ASAP7_75t_R 80 HB3xp67_ASAP7_75t_R 62 HB2xp67_ASAP7_75t_R 46 HB1xp67_ASAP7_75t_R 30}
cqe_hold_delay cqe_hold_eco 5 20 6
# No setup repair follows: on a copy of the fifth pass's global route stage, repair_timing -setup
# after these sweeps stopped with a crash in the timer (ORD-2018, signal 11). The sweeps keep no cell
# that takes setup under 20 ps.

# Cells that repair resized are freed again, so that the legalizer can move them off their neighbours.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$edit_only} {
  write_db $::env(RESULTS_DIR)/eco_edit.odb
  exit
}

# CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$moved || ![dict exists $start_places [$inst getName]] || [dict get $start_places [$inst getName]] ne [$inst getLocation]} {
      set moved 1
      break
    }
  }
  if {$moved && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "cqe eco: wires of $changed changed nets taken out"

# ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
# The same iteration limit as the flow's detailed routing (flow/drt_pre.tcl).
if {[info exists ::env(CQE_DRT_END_ITERATION)] && $::env(CQE_DRT_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(CQE_DRT_END_ITERATION)
}
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
