# Fault cases of the route repair step's marker list (flow/eco_route_repair.tcl), read with the
# database in REPAIR_DB (make check-route-repair-faults). Each list must stop the step with its message.
read_db $::env(REPAIR_DB)
set block [ord::get_db_block]
source $::env(CQE_ROOT)/flow/eco_route_repair.tcl
set failed 0
foreach {case says} {
  route_repair_bad_line    "line not understood"
  route_repair_supply_only "marker names no signal net"
  route_repair_missing     "is missing"
} {
  set list_file $::env(CQE_ROOT)/tests/cases/$case.txt
  if {![catch {cqe_route_repair_nets $block $list_file} result]} {
    puts "FAIL route repair accepted $case: $result"
    set failed 1
  } elseif {[string first $says $result] < 0} {
    puts "FAIL route repair on $case did not say '$says': $result"
    set failed 1
  } else {
    puts "PASS route repair stops on $case: $result"
  }
}
if {$failed} {
  exit 1
}
