set kit $::env(FLOW_HOME)/platforms/asap7
set facts $::env(HANDOFF_FACTS)
set lef $::env(HANDOFF_LEF)
set liberty $::env(HANDOFF_LIB)

set passes 0
set failures 0
proc verdict {ok what} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $what"
  } else {
    incr failures
    puts "FAIL $what"
  }
}

proc finish {} {
  global failures passes
  puts "$passes passed, $failures failed"
  exit [expr {$failures > 0}]
}

# A step that can't read its input ends the check there.
proc step {what script} {
  if {[catch {uplevel 1 $script} message]} {
    verdict 0 "$what: [lindex [split $message \n] 0]"
    finish
  }
  verdict 1 $what
}

# READ BACK
step "block facts read from $facts/block.tcl" {
  source $facts/block.tcl
}
step "abstract read from $lef" {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  read_lef $lef
}
set master [[ord::get_db] findMaster cqe]
if {$master eq "NULL"} {
  verdict 0 "abstract has no macro cqe"
  finish
}
step "timing model read from $liberty and linked in the wrapper" {
  read_liberty $liberty
  read_verilog $facts/cqe_wrapper.v
  link_design cqe_wrapper
}

# OUTLINE
set tech_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc nm {value} {
  global tech_dbu
  return [expr {round($value * 1000.0 / $tech_dbu)}]
}
proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}
lassign $die_nm width height
set size [list [nm [$master getWidth]] [nm [$master getHeight]]]
verdict [expr {$size eq $die_nm}] "abstract is [um [lindex $size 0]] x [um [lindex $size 1]] um, the die [um $width] x [um $height] um"

# ABSTRACT PINS
set abstract {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [nm [$box xMin]] [nm [$box yMin]] [nm [$box xMax]] [nm [$box yMax]]]
    }
  }
  dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $shapes]
}

proc sides {shapes} {
  global width height
  set found {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set edges {}
    if {$x0 == 0} { lappend edges west }
    if {$x1 == $width} { lappend edges east }
    if {$y0 == 0} { lappend edges south }
    if {$y1 == $height} { lappend edges north }
    lappend found $edges
  }
  return $found
}

proc on_track {layer x0 y0 x1 y1} {
  global tracks
  if {![dict exists $tracks $layer]} {
    return 0
  }
  lassign [dict get $tracks $layer] direction patterns
  set centre [expr {$direction eq "HORIZONTAL" ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  foreach pattern $patterns {
    lassign $pattern start count step
    set index [expr {($centre - $start) / $step}]
    if {$index == round($index) && $index >= 0 && $index < $count} {
      return 1
    }
  }
  return 0
}

# SIGNAL PINS
set signals {}
dict for {name port} $ports {
  if {[lindex $port 1] ni {POWER GROUND}} {
    dict set signals $name $port
  }
}
set abstract_signals {}
dict for {name pin} $abstract {
  if {[lindex $pin 1] ni {POWER GROUND}} {
    dict set abstract_signals $name $pin
  }
}
set missing 0
foreach name [lsort [dict keys $signals]] {
  if {![dict exists $abstract_signals $name]} {
    verdict 0 "pin $name of the block is missing from the abstract"
    incr missing
  }
}
foreach name [lsort [dict keys $abstract_signals]] {
  if {![dict exists $signals $name]} {
    verdict 0 "pin $name of the abstract is not a port of the block"
    incr missing
  }
}
if {$missing == 0} {
  verdict 1 "abstract has the [dict size $signals] signal pins of the block and no other"
}

set wrong [dict create direction 0 boundary 0 side 0 track 0]
foreach name [lsort [dict keys $signals]] {
  if {![dict exists $abstract_signals $name]} continue
  lassign [dict get $signals $name] block_direction use block_shapes
  lassign [dict get $abstract_signals $name] direction use shapes
  if {$direction ne $block_direction} {
    verdict 0 "pin $name direction $direction in the abstract, $block_direction in the block"
    dict incr wrong direction
  }
  set edges [sides $shapes]
  foreach shape $shapes shape_edges $edges {
    lassign $shape layer x0 y0 x1 y1
    if {![llength $shape_edges]} {
      verdict 0 "pin $name $layer shape ([um $x0] [um $y0] [um $x1] [um $y1]) off the boundary"
      dict incr wrong boundary
    }
    if {![on_track {*}$shape]} {
      verdict 0 "pin $name $layer shape ([um $x0] [um $y0] [um $x1] [um $y1]) off the $layer tracks"
      dict incr wrong track
    }
  }
  set side [lsort -unique [concat {*}$edges]]
  set block_side [lsort -unique [concat {*}[sides $block_shapes]]]
  if {$side ne $block_side} {
    set named [expr {[llength $side] ? "the [join $side ,] edge" : "no edge"}]
    verdict 0 "pin $name on $named in the abstract, [join $block_side ,] in the block"
    dict incr wrong side
  }
}
set checked [expr {[dict size $signals] - $missing}]
if {[dict get $wrong direction] == 0} {
  verdict 1 "directions of $checked pins equal the block's"
}
if {[dict get $wrong boundary] == 0} {
  verdict 1 "every shape of $checked pins touches the boundary"
}
if {[dict get $wrong side] == 0} {
  verdict 1 "edges of $checked pins equal the block's"
}
if {[dict get $wrong track] == 0} {
  verdict 1 "every shape of $checked pins is centred on a routing track of its layer"
}

# SUPPLY PINS
foreach {name use} {VDD POWER VSS GROUND} {
  verdict [expr {[dict exists $abstract $name] && [lindex [dict get $abstract $name] 1] eq $use \
    && [llength [lindex [dict get $abstract $name] 2]]}] "abstract has the supply pin $name ($use) with shapes"
}
set supply_layers {}
foreach name [lsort [dict keys $ports]] {
  lassign [dict get $ports $name] direction use block_shapes
  if {$use ni {POWER GROUND}} continue
  set shapes [expr {[dict exists $abstract $name] ? [lindex [dict get $abstract $name] 2] : {}}]
  if {[lsort $shapes] eq [lsort $block_shapes]} {
    verdict 1 "supply pin $name has the same [llength $shapes] shapes in the abstract as in the block"
  } else {
    verdict 0 "supply pin $name has [llength $shapes] shapes in the abstract, not the block's [llength $block_shapes]"
  }
  foreach shape $block_shapes {
    lappend supply_layers [lindex $shape 0]
  }
}

# OBSTRUCTIONS
# Every routing layer up to the supply pins' own is covered over the whole outline.
set top_level 0
foreach layer [lsort -unique $supply_layers] {
  set top_level [expr {max($top_level, [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel])}]
}
verdict [expr {$top_level > 0}] "supply pins reach routing level $top_level"
set covered {}
foreach box [$master getObstructions] {
  if {[nm [$box xMin]] <= 0 && [nm [$box yMin]] <= 0 && [nm [$box xMax]] >= $width && [nm [$box yMax]] >= $height} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  verdict [expr {[$layer getName] in $covered}] "abstract obstructs [$layer getName] over the whole outline"
}

# MODEL PINS
set cell [get_lib_cells -quiet */cqe]
if {![llength $cell]} {
  verdict 0 "timing model has no cell cqe"
  finish
}
set model_wrong 0
dict for {name port} $signals {
  set pin [get_lib_pins -quiet [get_full_name $cell]/$name]
  set direction [lindex $port 0]
  if {![llength $pin]} {
    verdict 0 "pin $name of the block is missing from the timing model"
    incr model_wrong
    continue
  }
  set model_direction [dict get {input INPUT output OUTPUT bidirect INOUT} [get_property $pin direction]]
  if {$model_direction ne $direction} {
    verdict 0 "pin $name direction $model_direction in the timing model, $direction in the block"
    incr model_wrong
  }
}
if {$model_wrong == 0} {
  verdict 1 "timing model has the [dict size $signals] signal pins of the block with their directions"
}

# PORT ARCS
# Propagated clocks, as at a chip after its tree. With ideal clocks, OpenSTA would take the model's own
# insertion delay off the required time again. Every input is launched and every output captured by
# each clock, so that any arc of the model can show. The clocks have no common period, which OpenSTA
# would report for each such path.
source scripts/port_arcs.tcl
suppress_message STA 1010
dict for {clock entry} $clocks {
  lassign $entry source period
  create_clock -name $clock -period $period [get_ports $source]
}
set_propagated_clock [all_clocks]
set inputs {}
set outputs {}
foreach name [dict keys $arcs] {
  if {[dict exists $loads $name]} {
    lappend outputs $name
    set_load [dict get $loads $name] [get_ports $name]
  } else {
    lappend inputs $name
  }
}
foreach clock [dict keys $clocks] {
  set_input_delay 0 -clock $clock -add_delay [get_ports $inputs]
  set_output_delay 0 -clock $clock -add_delay [get_ports $outputs]
}

# Setup and hold arcs are scalars and agree with the block to well under 1 ps. A clock-to-output arc is
# the output driver's table over a lumped load, so the model adds the chip's load at the driver, where
# the block sees it behind the resistance of the port wire. That wire's own delay is allowed on top.
set tolerance_ps 10.0
set groups {}
dict for {name block_arcs} $arcs {
  set model_arcs [port_arcs $name [dict keys $clocks]]
  foreach key [lsort -unique [concat [dict keys $block_arcs] [dict keys $model_arcs]]] {
    lassign $key kind clock
    set what [expr {$kind eq "output" ? "$name clock to output from $clock" : "$name $kind to $clock"}]
    dict incr groups $key 0
    if {![dict exists $block_arcs $key]} {
      verdict 0 "$what: no path in the block"
      dict incr groups $key
      continue
    }
    if {![dict exists $model_arcs $key]} {
      verdict 0 "$what: no arc in the timing model"
      dict incr groups $key
      continue
    }
    lassign [dict get $block_arcs $key] block wire
    set model [lindex [dict get $model_arcs $key] 0]
    set apart [expr {abs($model - $block)}]
    set allowed [expr {$tolerance_ps + $wire}]
    dict lappend gaps $key [list $apart $name]
    if {$apart > $allowed} {
      verdict 0 [format "%s: %.1f ps in the model, %.1f in the block, %.1f ps apart (at most %.1f)" \
        $what $model $block $apart $allowed]
      dict incr groups $key
    }
  }
}
dict for {key failed} $groups {
  lassign $key kind clock
  if {$failed > 0} continue
  lassign [lindex [lsort -real -decreasing -index 0 [dict get $gaps $key]] 0] apart name
  set count [llength [dict get $gaps $key]]
  if {$kind eq "output"} {
    verdict 1 [format "clock to output from %s at %d ports: at most %.1f ps apart (%s), within %.0f ps and the port wire's delay" \
      $clock $count $apart $name $tolerance_ps]
  } else {
    verdict 1 [format "%s to %s at %d ports: at most %.1f ps apart (%s), within %.0f ps" $kind $clock $count $apart $name $tolerance_ps]
  }
}

finish
