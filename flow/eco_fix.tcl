source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# EXTRACTED PARASITICS AND CONSTRAINTS
# The whole sign-off run of the slew step's layout gives its slow and fast parasitics, its
# per-endpoint slacks and its slew reports.
set signoff_dir $::env(ECO_FIX_SIGNOFF)
foreach {corner name} {slow SS fast FF} {
  set spef [file join $signoff_dir parasitics $name.spef]
  if {![file exists $spef]} {
    error "cqe eco fix: $spef is missing"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
report_worst_slack -max
report_worst_slack -min

# HOLD PLAN
# The same plan as the ECO stage's (flow/eco_signoff_hold.tcl), for the endpoints under a 5 ps margin
# only, since this stage routes only the nets that it changes and so moves no other hold slack.
source $::env(CQE_FLOW_DIR)/hold_delay.tcl
source $::env(CQE_FLOW_DIR)/eco_hold_pin.tcl
source $::env(CQE_FLOW_DIR)/eco_signoff_hold.tcl
set hold_margin 5
set hold_items [cqe_so_hold_plan [file join $signoff_dir timing] $hold_margin 10]

# NETS OVER THE SLEW LIMIT
# Read from the sign-off run's slew reports of every mode and corner. On the eighteenth pass one net of
# 121 loads (the enable of the completion port's data register, from a BUFx24 in SLVT) had up to
# 331 ps at FF, 297 ps at SS, on a wire that the router had strung through its loads; its driver has
# no faster variant. Such a net is split: its loads, in order along the longer side of their box,
# go in groups of at most 32 behind a buffer of their own at the group's center.
set slew_pins [dict create]
foreach report [glob -nocomplain [file join $signoff_dir timing * * max_slew.rpt]] {
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      dict set slew_pins $pin $slew
    }
  }
  close $file
}
set slew_nets {}
foreach pin [dict keys $slew_pins] {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} {
    error "cqe eco fix: slew pin $pin has no net"
  }
  set name [get_full_name $net]
  if {$name ni $slew_nets} {
    lappend slew_nets $name
  }
}
puts "cqe eco fix: [dict size $slew_pins] pins over the slew limit on [llength $slew_nets] nets"

# STARTING POINT
# Every cell is locked, so that the legalizer moves only the cells that this stage adds.
remove_fillers
global_route -start_incremental
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  $inst setPlacementStatus LOCKED
}

# NET SPLIT
set split_index 0
foreach name $slew_nets {
  set loads {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 2}]
  set ys [lmap load $loads {lindex $load 3}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + 31) / 32}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins [lmap load $group {get_pins [[lindex $load 0] getName]/[lindex $load 1]}]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / [llength $group] / 1000.0}]
    set buffer cqe_fix_split_${split_index}_
    incr split_index
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}net
    puts "cqe eco fix: split $name, [llength $group] loads behind $buffer at [format %.2f $x] [format %.2f $y] um"
  }
}

# HOLD CELLS
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set ::cqe_hold_cells {HB4xp67_ASAP7_75t_R 80 HB3xp67_ASAP7_75t_R 62 HB2xp67_ASAP7_75t_R 46 HB1xp67_ASAP7_75t_R 30}
cqe_signoff_hold $hold_items $hold_margin

# LEGALIZATION
detailed_placement
check_placement -verbose
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added $inst
  }
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "cqe eco fix: [llength $added] cells added"

# SIGNAL WIRES
# Only the nets of the added cells lose their wires, and the router starts on the routed database,
# which holds every other wire to every rule. ECO_FIX_NETS names pins whose nets are routed again too,
# for a pin without access point (DRT-1231) on a net that the router was not asked to route.
set routed {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $routed} {
      lappend routed [$net getName]
    }
  }
}
if {[info exists ::env(ECO_FIX_NETS)] && $::env(ECO_FIX_NETS) ne ""} {
  foreach pin [split [string trim [read [set file [open $::env(ECO_FIX_NETS)]]]] "\n"] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
      error "cqe eco fix: $pin has no net"
    }
    lappend routed [get_full_name $net]
  }
  close $file
}
foreach name [lsort -unique $routed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cqe eco fix: wires of [llength [lsort -unique $routed]] nets taken out"

# ROUTING
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Started on a routed database, the router's first iteration flags about 2,000 markers on kept wires
# that the sign-off routing check passes, and its later iterations do not lower the count (2,059 to
# 2,052 in 19 minutes on the eighteenth pass), so ECO_FIX_END_ITERATION can stop it after the first.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
if {[info exists ::env(ECO_FIX_END_ITERATION)] && $::env(ECO_FIX_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_FIX_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
