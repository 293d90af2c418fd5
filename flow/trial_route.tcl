# FLOORPLAN TRIAL
# Legalizes a globally placed database and routes it once, then reports wire length and the worst
# 20 x 20 um region's overflow; the router prints the wire length (GRT-0018). TRIAL_DB names the database and TRIAL_OUT the report folder.
read_db $::env(TRIAL_DB)
foreach corner_lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*RVT_SS*] {
  read_liberty $corner_lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

detailed_placement
file mkdir $::env(TRIAL_OUT)
set report $::env(TRIAL_OUT)/congestion.rpt
global_route -allow_congestion -congestion_report_file $report -verbose

# The router writes the report only when some edge overflows.
set regions {}
if {[file exists $report]} {
  set file [open $report]
  set overflow 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {overflow:\s*(-?\d+)} $line -> overflow]} {
      continue
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      set key [list [expr {int(($x0 + $x1) / 2 / 20)}] [expr {int(($y0 + $y1) / 2 / 20)}]]
      dict incr regions $key [expr {max($overflow, 0)}]
    }
  }
  close $file
}
set worst 0
set worst_key {}
set total 0
dict for {key value} $regions {
  incr total $value
  if {$value > $worst} {
    set worst $value
    set worst_key $key
  }
}
puts "TRIAL worst_region_overflow $worst at [lmap v $worst_key {expr {$v * 20}}] um, total_overflow $total"
