# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the nearest flop that shared its clock net before the tree.
set block [ord::get_db_block]
foreach entry $::cqe_sram_clocks {
  lassign $entry inst_name pin_name net_name sinks
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach sink $sinks {
    set flop [$block findInst $sink]
    if {$flop eq "NULL"} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $pin connect [$block findNet $net_name]
  } else {
    $pin connect [[$best findITerm CLK] getNet]
  }
}

# TIMING REPAIR AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

# HOLD REPAIR WITH DELAY CELLS
# The platform's list of cells not to use bars every *xp* cell, the HB delay cells among them.
# Padding each scan link and the SD receive bits with plain buffers did not converge, so the
# delay cells are freed for hold repair only (synthesis and setup repair still leave them out).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_worst_slack -min
report_tns -min
repair_timing_helper -hold
detailed_placement
check_placement -verbose
