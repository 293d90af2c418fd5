source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# EXTRACTED PARASITICS AND CONSTRAINTS
foreach {corner name} {slow SS fast FF} {
  set spef [file join $::env(ECO_SIGNOFF_PARASITICS) $name.spef]
  if {![file exists $spef]} {
    error "cqe eco slew: $spef is missing"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# SLEW BY THRESHOLD-VOLTAGE SWAP
# Routing every net afresh in the ECO stage left 15 scan-enable pins of u_order at up to 331 ps on
# the sign-off run's parasitics (limit 320 ps), all on one branch of the scan_en tree. A swap to the
# SLVT variant keeps the cell's footprint and pin shapes, so every wire stays as routed, and the
# finishing stages extract the layout again. scan_en is a constant in both modes, so no timed path
# gets faster.
source $::env(CQE_FLOW_DIR)/eco_vt_swap.tcl
puts "cqe eco slew: [cqe_vt_swap_slew 305] drivers swapped"

# CLOCK PIN SLEW
# The ECO stage swaps clock drivers before its reroute, which routes the clock nets again too. In
# the twentieth pass the reroute left five flops of one leaf net, driven by a BUFx12 that the swaps
# had not taken, at 90.6 ps at TT (limit 60 ps). The same rule as the ECO stage's is applied here
# on the extracted parasitics of the rerouted layout.
puts "cqe eco slew: [cqe_vt_swap_clock 65] clock drivers swapped"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
