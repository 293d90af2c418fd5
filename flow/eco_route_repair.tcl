# ROUTE REPAIR
# The router's count after its last iteration is no check of the whole die: in the fifteenth pass the
# ECO stage's router reported 0 violations and left one corner-spacing marker on M4 between two
# signal nets, which the sign-off routing check found. A check_drc of the whole die in one session
# needs more than 41 GB, and one in strips or boxes reports markers at their cut edges that the
# sign-off check leaves out. So the markers come from the sign-off command's routing check on the ECO
# stage's layout (make eco-slew-timing), whose list is routing/violations.txt, one marker a line:
#     RULE/LAYER: NET [and NET ...] at X Y um
# The wires of every signal net that a marker names are taken out, and the router routes them again
# from their guides with every other wire kept. An empty list leaves the database as it is. A line
# that does not parse, a missing list or a marker that names no signal net stops the stage. The
# sign-off run on the finished layout judges the result.
# Needs: block, and ECO_SIGNOFF_ROUTING (the check's routing folder).

proc cqe_route_repair_nets {block list_file} {
  if {![file exists $list_file]} {
    error "cqe route repair: $list_file is missing"
  }
  set nets {}
  set markers 0
  set report [open $list_file]
  while {[gets $report line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(.+)/([A-Za-z0-9]+): (.+) at ([-0-9.]+) ([-0-9.]+) um$} $line -> rule layer names x y]} {
      close $report
      error "cqe route repair: line not understood in $list_file: $line"
    }
    incr markers
    set named 0
    foreach name [split [string map {", " "\x01" " and " "\x01"} $names] "\x01"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "cqe route repair: $name, named by a marker, is no net of the block"
        continue
      }
      if {[$net isSpecial]} {
        continue
      }
      lappend nets $name
      incr named
    }
    if {$named == 0} {
      close $report
      error "cqe route repair: marker names no signal net: $line"
    }
    puts "cqe route repair: marker $rule on $layer at $x $y um: $names"
  }
  close $report
  return [list $markers [lsort -unique $nets]]
}

proc cqe_route_repair {block list_file route_args} {
  lassign [cqe_route_repair_nets $block $list_file] markers nets
  if {$markers == 0} {
    puts "cqe route repair: the routing check listed no marker; no net is routed again"
    return 0
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "cqe route repair: $markers markers, wires of [llength $nets] signal nets taken out: $nets"
  detailed_route {*}$route_args
  # Rerouted nets can break the antenna rules again, as in the ECO stage.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_repair_antennas.log
  foreach name $nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "cqe route repair: net $name has no wire after routing"
    }
  }
  return [llength $nets]
}
