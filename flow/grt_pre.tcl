# Before global routing: endpoints that the hold repair after the tree left under the margin get
# HB delay cells before their pins (flow/hold_delay.tcl), then the cells are legalized.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement
source $::env(CQE_FLOW_DIR)/hold_delay.tcl
cqe_hold_delay $::env(HOLD_SLACK_MARGIN) 20 6
detailed_placement
check_placement -verbose
