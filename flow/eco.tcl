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

# EXTRACTED PARASITICS AND CONSTRAINTS
# The sign-off run on this database (make eco-timing) extracted its parasitics; its slow and fast
# corners' files are read for the two corners of this session. The SDC is read after them, so that
# its reference register for port budgets is chosen as the sign-off run chose it.
set signoff_dir [file dirname $::env(ECO_SIGNOFF_TIMING)]
foreach {corner name} {slow SS fast FF} {
  set spef [file join $signoff_dir parasitics $name.spef]
  if {![file exists $spef]} {
    error "cqe eco: $spef is missing"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# SETUP BY THRESHOLD-VOLTAGE SWAP, AND THE HOLD PLAN
# The hold misses of the sign-off run are planned first (flow/eco_signoff_hold.tcl), with a setup
# floor of 10 ps, as the setup slack here is the extracted one (the sweep below, on placement
# parasitics, keeps 20 ps); an endpoint whose cells cost more setup than it has asks the swap step for
# that much. The swap step (flow/eco_vt_swap.tcl) then brings every endpoint to 20 ps of setup or its
# asked figure, leaving alone cells with less than 25 ps of hold slack. Setup target: 20 ps. With
# 10 ps, the swaps left the compare stage (u_order.count to u_order.rel_status) at +10.15 ps in this
# session on the twelfth pass's routed database, and routing every net afresh took it to +7.4 ps in
# the thirteenth pass and to +2.0 ps in the trial of the pin-choice fix, whose delay cells differ:
# the reroute moves these paths by up to -8.1 ps, so the target keeps about 12 ps above it.
# The clock and slew swaps come first, so that the setup swap sees the delays that they move: in an
# edit-only trial with the setup swap first, every endpoint reached its 20 ps, and the clock and slew
# swaps after it took the worst back to +9.68 ps; in that order, 190 cells are swapped (103 with
# 10 ps) and the worst is +20.42 ps. Clock leaves and signal drivers whose slew is near its limit
# are swapped the same way (the limits: 60 ps on clock pins at TT, 320 ps on every pin), and
# drivers still over it are made stronger (flow/eco_slew_size.tcl).
# The plan is then made again from the sign-off slacks moved by what the swaps moved in this session.
# Hold margin: 12 ps. On the twelfth pass, with 8 ps and the plan made before the swaps, hold at FF
# ended at +2.9 ps. Routing every net afresh moved the hold slack of the endpoints that got no cell
# by -5.9 ps or more at one in a hundred (-6.7 ps at u_backend.g_port[1].u_queue.u_macro/wdata_in[35]),
# and one HB1 at a register pin gained a median 12.5 ps at FF against 14.1 planned. The swaps had
# moved the PHY's tx_dat pins by -6.5 ps at FF after their plan, which left +3.1 ps at tx_dat[3].
# Flat timing of a block inside a chip reads hold some ps worse than the block alone, so the block
# keeps that much in hand.
source $::env(CQE_FLOW_DIR)/hold_delay.tcl
source $::env(CQE_FLOW_DIR)/eco_hold_pin.tcl
source $::env(CQE_FLOW_DIR)/eco_signoff_hold.tcl
source $::env(CQE_FLOW_DIR)/eco_vt_swap.tcl
source $::env(CQE_FLOW_DIR)/eco_slew_size.tcl
set hold_margin 12
set hold_items [cqe_so_hold_plan $::env(ECO_SIGNOFF_TIMING) $hold_margin 10]
set session_hold [cqe_so_session_hold 80]
cqe_vt_swap_clock 65
cqe_vt_swap_slew 305
cqe_size_slew 305
cqe_vt_swap [cqe_so_setup_targets $hold_items 10] 20 25 4
set hold_shifts [cqe_so_hold_shifts $session_hold [cqe_so_session_hold 80]]
set hold_items [cqe_so_hold_plan $::env(ECO_SIGNOFF_TIMING) $hold_margin 10 $hold_shifts]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns -max
estimate_parasitics -placement

# SUPPLY VIAS AT MACRO PIN EDGES
# Detailed routing takes them out before it starts (flow/pin_edge_vias.tcl); a database routed before
# that still has them.
source $::env(CQE_FLOW_DIR)/pin_edge_vias.tcl
cqe_remove_pin_edge_vias [cqe_pin_edge_bands 0.3]

# STARTING POINT
# Each cell's size is kept, so that the cells left alone can be locked for legalization.
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
# The legalizer is run once first: buffer insertion crashes in it (DPL, SIGFPE) until it has been
# set up. It moves only the drivers that grew for slew, and their neighbours.
detailed_placement
estimate_parasitics -placement

# SLEW, CAPACITANCE AND FANOUT
# The flow's final report on the seventh pass's routed database had 32 pins over the 320 ps slew
# limit at the slow corner, up to 439 ps on _85372_/A1: an INVx1 drove a load 130 um away. Design
# repair runs before any cell is locked: with every cell locked it changed nothing in a trial on that
# database, six pins over the limit on placement parasitics notwithstanding. The margin
# of 10% covers the placement estimate's shortfall against the extracted wires (401 against 398 to
# 439 ps on that net).
# The flow's cells kept out of use stay out here too.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Every cell of the routed database that kept its place and size is locked, so that the legalizer
# moves only new and resized cells. Names are kept rather than handles, since repair takes some of
# these cells out again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_masters $name]
      && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement

# HOLD CELLS AND SETUP
# Hold misses get delay cells. From here timing reads placement parasitics: a database read from
# disk carries no global route, so estimates from it are empty (EST-0104), and the extracted ones do
# not follow the edits.
# Delay cells are planned here with their slow-corner delays (light load). On the fifth pass the
# port-input flops of the completion port missed hold at the slow corner by up to 125 ps with 375 ps
# of setup slack: planned with fast-corner delays they took four HB4 cells, which at the slow
# corner cost more than the setup slack, so the sweep took them out again. Planned slow, the
# cells fall short at the fast corner instead, and the next sweep adds what is left.
set ::cqe_hold_cells {HB4xp67_ASAP7_75t_R 80 HB3xp67_ASAP7_75t_R 62 HB2xp67_ASAP7_75t_R 46 HB1xp67_ASAP7_75t_R 30}
# First the sign-off run's own misses on this database, in both modes and at every corner, as
# planned above; then this session's sweep.
cqe_signoff_hold $hold_items $hold_margin
estimate_parasitics -placement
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

# SIGNAL WIRES
# Every signal wire is taken out, and detailed routing starts afresh from the updated guides. Routing
# only the changed nets kept the other wires but stopped in its third iteration (DRT-1231, no access
# point on the scan input of u_rx_fifo.storage_q[1][62], whose cell and neighbours the stage had left
# alone), and it saved no time: each of its iterations covered the whole die in about 22 minutes.
set taken_out 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken_out
  }
}
puts "cqe eco: wires of $taken_out signal nets taken out"

# ROUTING
# The router takes its layers from set_routing_layers (its -bottom_routing_layer option is gone:
# DRT-0509), as the flow's global routing sets them (flow/fastroute.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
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
