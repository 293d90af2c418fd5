# DETAILED ROUTING ITERATIONS
# On the third pass each iteration took 75 to 113 minutes at eight threads (31,304 violations
# after the first, 5,778 after the second, 4,871 after the third), so the stock limit of 64
# iterations does not end within a working day. The router's last iteration is number
# CQE_DRT_END_ITERATION, counted from 0 (2 gives three iterations), and it writes the database with
# whatever violations are left; they are read from the router's report and from the sign-off drc
# run, and listed.
if {[info exists ::env(CQE_DRT_END_ITERATION)] && $::env(CQE_DRT_END_ITERATION) ne ""} {
  set ::env(DETAILED_ROUTE_END_ITERATION) $::env(CQE_DRT_END_ITERATION)
}
puts "cqe route: detailed routing ends after iteration number [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : {64 (stock)}}]"
