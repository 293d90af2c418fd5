# ROUTE REPAIR
# The router's count after its last iteration is no check of the whole die: in the fifteenth pass the
# ECO stage's router reported 0 violations and left one corner-spacing marker on M4 between two
# signal nets, which the sign-off routing check found. A check_drc of the whole die in one session
# needs more than 41 GB, and one in strips or boxes reports markers at their cut edges that the
# sign-off check leaves out. So the markers come from the sign-off command's routing check on the ECO
# stage's layout (make eco-slew-timing), whose list is routing/violations.txt, one marker a line:
#     RULE/LAYER: NET [and NET ...] at X Y um
# The signal nets that a marker names are routed again in a session of their own, with every other
# wire held as it is (flow/eco_route_patch.tcl), and their new wiring is read back into the layout.
# The router started on the database itself re-checks every kept wire: on the fifteenth pass's ECO
# layout it counted 1,735 markers among them in its first iteration and then stopped on a pin without
# access point (DRT-1231) of a net it had not been asked to route. An empty list leaves the database as
# it is. A missing list, a line that does not parse, a marker that names no signal net, or a failed
# patch session stops the stage. The sign-off run on the finished layout judges the result.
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

proc cqe_route_repair {block list_file} {
  lassign [cqe_route_repair_nets $block $list_file] markers nets
  if {$markers == 0} {
    puts "cqe route repair: the routing check listed no marker; no net is routed again"
    return 0
  }
  puts "cqe route repair: $markers markers name [llength $nets] signal nets: $nets"
  set dir $::env(RESULTS_DIR)/route_repair
  file mkdir $dir

  # The layout as it is, and the guides of the named nets
  write_def $dir/held.def
  set guides [open $dir/patch.guide w]
  foreach name $nets {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      close $guides
      error "cqe route repair: net $name has no route guides"
    }
    puts $guides "$name\n("
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $guides ")"
  }
  close $guides

  # The named nets routed in a session of their own, every other wire held (flow/eco_route_patch.tcl)
  set ::env(PATCH_HELD_DEF) $dir/held.def
  set ::env(PATCH_GUIDES) $dir/patch.guide
  set ::env(PATCH_NETS) $nets
  set ::env(PATCH_OUT_DEF) $dir/patched.def
  file delete -force $dir/patched.def
  if {[catch {exec openroad -no_init -exit -threads $::env(NUM_CORES) $::env(CQE_FLOW_DIR)/eco_route_patch.tcl \
                > $dir/patch.log 2>@1} result]} {
    error "cqe route repair: the patch session failed, see $dir/patch.log: $result"
  }
  if {![file exists $dir/patched.def]} {
    error "cqe route repair: the patch session wrote no $dir/patched.def, see $dir/patch.log"
  }

  # The named nets' wiring taken from the patched design and read into this one. In the NETS
  # section, an entry starts with '- NAME' (indented) and ends with the line that ends in ';'.
  set in [open $dir/patched.def]
  set units ""
  set section ""
  set current ""
  while {[gets $in line] >= 0} {
    if {$section eq ""} {
      regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
      if {[regexp {^NETS \d+ ;} $line]} {
        set section nets
      }
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> token]} {
      set current [string map {\\ ""} $token]
      if {[lsearch -exact $nets $current] < 0} {
        set current ""
      } else {
        set entry($current) ""
      }
    }
    if {$current ne ""} {
      append entry($current) "$line\n"
      if {[string match "*;" [string trim $line]]} {
        set current ""
      }
    }
  }
  close $in
  if {$units eq "" || $section eq ""} {
    error "cqe route repair: no UNITS line or NETS section in $dir/patched.def"
  }
  set out [open $dir/nets.def w]
  puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;\nUNITS DISTANCE MICRONS $units ;"
  puts $out "NETS [llength $nets] ;"
  foreach name $nets {
    set key [string map {\\ ""} $name]
    if {![info exists entry($key)] || [set at [string first "+ ROUTED" $entry($key)]] < 0} {
      close $out
      error "cqe route repair: no routing of $name in $dir/patched.def"
    }
    set wiring [string trimright [string trim [string range $entry($key) $at end]] ";"]
    puts $out "- $name $wiring ;"
  }
  puts $out "END NETS\nEND DESIGN"
  close $out
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_def -floorplan_initialize $dir/nets.def
  foreach name $nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "cqe route repair: net $name has no wire after reading $dir/nets.def"
    }
  }
  return [llength $nets]
}
