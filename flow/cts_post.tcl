# SRAM CLOCK PINS
# Each SRAM clock pin is driven by a buffer of its own beside the macro, fed from the net above the
# leaf of the nearest flop that shared its clock net before the tree, so the macro is clocked with
# that leaf's flops. Hung straight on the leaves, up to four clock pins of 25 fF shared one leaf,
# whose wire then ran to every macro, and the leaf's slew broke the clock-pin limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set sram_index 0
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
    continue
  }

  set leaf [[$best findITerm CLK] getNet]
  set source $leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set source [[[$iterm getInst] findITerm A] getNet]
    }
  }

  set name cqe_sram_clock_[incr sram_index]
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - [$sram_buffer getWidth] - $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $pin connect $output
}
puts "cqe cts: $sram_index SRAM clock pins driven by buffers of their own"

# THE TREE AS BUILT
# Saved before any repair, so that repair can be tried again without building the tree again.
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# FREE BRANCH, TEST CLOCK TAP AND PORT REGISTERS
# All three move clock pins, so they come before the constraints are read again: the port budgets then
# count from the balanced tree. The port balance measures the mean as the constraints' own helper
# does, so that helper is loaded first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(CQE_FLOW_DIR)/shift_clock_tap.tcl
cqe_free_clock_tap
cqe_shift_clock_tap
source /opt/signoff/sdc.tcl
source $::env(CQE_FLOW_DIR)/port_clock_balance.tcl
cqe_balance_port_clocks core_clk 20 3

# TIMING REPAIR AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
estimate_parasitics -placement

# SCAN ORDER BY CLOCK LEAF
# The chains are put in a new order once the clock arrivals are known, before any repair pads them.
source $::env(CQE_FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

repair_timing_helper -setup
orfs_write_db $::env(RESULTS_DIR)/4_1_setup.odb
source $::env(CQE_FLOW_DIR)/cts_hold.tcl
detailed_placement
check_placement -verbose
