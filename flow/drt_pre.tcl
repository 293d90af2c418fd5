# DETAILED ROUTING ITERATIONS
# CQE_DRT_END_ITERATION, when set, makes iteration number N (counted from 0) the last one, for a run
# that only judges a placement by the first iterations' violation counts. The sign-off flow leaves it
# empty and keeps the router's own limit.
if {[info exists ::env(CQE_DRT_END_ITERATION)] && $::env(CQE_DRT_END_ITERATION) ne ""} {
  set ::env(DETAILED_ROUTE_END_ITERATION) $::env(CQE_DRT_END_ITERATION)
}
puts "cqe route: detailed routing ends after iteration number [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : {64 (stock)}}]"

# SUPPLY VIAS AT MACRO PIN EDGES
source $::env(CQE_FLOW_DIR)/pin_edge_vias.tcl
cqe_remove_pin_edge_vias [cqe_pin_edge_bands 0.3]
