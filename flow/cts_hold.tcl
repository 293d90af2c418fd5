# HOLD REPAIR WITH DELAY CELLS
# Sourced by cts_post.tcl after setup repair. The platform's list of cells not to use bars every
# *xp* cell, the HB delay cells among them. Padding each scan link and the SD receive bits with
# plain buffers did not converge, so the delay cells are freed for hold repair only (synthesis and
# setup repair still leave them out).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_worst_slack -min
report_tns -min

# The five receive bits first: the stock repair stopped on them with 134 ps added of about 360.
source $::env(CQE_FLOW_DIR)/sd_receive_hold.tcl
puts "cqe receive hold: [cqe_receive_hold $::env(HOLD_SLACK_MARGIN) 12] delay cells"
detailed_placement
estimate_parasitics -placement

# Then every other endpoint under the margin, one delay cell at a time before its pin. The stock
# hold repair (repair_timing -hold) ran 30 minutes in the third pass and stopped adding to the
# endpoints that bound it (port flops at -59 ps), so it is not used here.
source $::env(CQE_FLOW_DIR)/hold_delay.tcl
cqe_hold_delay cqe_hold_cts $::env(HOLD_SLACK_MARGIN) 20 6
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
