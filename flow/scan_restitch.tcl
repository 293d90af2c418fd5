# SCAN ORDER BY CLOCK LEAF
# Chains are stitched by location before the tree exists, so neighbours often hang on different leaf
# buffers or clock gates, and their skew left thousands of shift links for hold repair to pad. Each
# chain is put in a new order here, with its own flops, ports and length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Loads of a scan net through repeaters, each as {kind object iterm}, where iterm is the pin on the
# first net that leads to it (the flop's SI, or the repeater input or port on the way to scan_out).
proc scan_loads_of {net scan_out depth {first ""}} {
  set found {}
  foreach term [$net getBTerms] {
    if {$term eq $scan_out} {
      lappend found [list port $term [expr {$first eq "" ? $term : $first}]]
    }
  }
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set via [expr {$first eq "" ? $iterm : $first}]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $via]
    } elseif {[scan_is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads_of [$output getNet] $scan_out [expr {$depth - 1}] $via]
        }
      }
    }
  }
  return $found
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest unit first, from a point, over a list of {x y flops} units.
proc scan_nearest_order {units start} {
  set order {}
  set here $start
  while {[llength $units] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach unit $units {
      set distance [scan_distance $here $unit]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    set here $unit
  }
  return $order
}

proc scan_leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Clock arrival at the fast corner, on the edge that the flop takes.
proc scan_clock_arrival {inst} {
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "cqe scan restitch: [$inst getName] has no clock arrival ($arrival)"
  }
  return $arrival
}

proc scan_cross_links {flops} {
  set count 0
  for {set k 1} {$k < [llength $flops]} {incr k} {
    if {[scan_leaf_of [lindex $flops $k]] ne [scan_leaf_of [lindex $flops [expr {$k - 1}]]]} {
      incr count
    }
  }
  return $count
}

for {set index 0} {$index < 8} {incr index} {

  # TRACE
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  set flops {}
  while {1} {
    set loads [scan_loads_of $net $scan_out 8]
    if {[llength $loads] != 1} {
      error "cqe scan restitch: chain $index has [llength $loads] scan loads after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind object via
    if {$kind eq "port"} {
      break
    }
    if {[llength $flops] == 0} {
      set head [[$object findITerm SI] getNet]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }

  # UNITS
  # A synchronizer's first stage keeps its own second stage right behind it, as scan_stitch.tcl
  # placed it, so that its output still reaches only that flop and no chain ends on it.
  set groups {}
  for {set k 0} {$k < [llength $flops]} {incr k} {
    set inst [lindex $flops $k]
    set unit [list $inst]
    if {[string first sync_stage1_q [$inst getName]] >= 0} {
      if {$k == [llength $flops] - 1} {
        error "cqe scan restitch: chain $index ends on the synchronizer stage [$inst getName]"
      }
      incr k
      lappend unit [lindex $flops $k]
    }
    lassign [$inst getLocation] x y
    dict lappend groups [scan_leaf_of $inst] [list $x $y $unit]
  }

  # ORDER
  # From the scan input, the leaf group with the nearest flop comes next, and its flops follow
  # nearest first. A group whose clock arrives more than 5 ps after the group before it is charged
  # 2 um of distance a picosecond, because that link then loses hold slack at the fast corner.
  set skew_allowance 5 ;# ps
  set skew_weight 2    ;# um a ps
  set latency {}
  dict for {leaf units} $groups {
    dict set latency $leaf [scan_clock_arrival [lindex $units 0 2 0]]
  }
  set launch ""
  set driver [$head getFirstOutput]
  if {$driver eq "NULL"} {
    set box [$scan_in getBBox]
    set here [list [$box xCenter] [$box yCenter]]
  } else {
    set here [lrange [$driver getAvgXY] 1 2]
  }
  set order {}
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance 1e30
    dict for {leaf units} $groups {
      set penalty 0.0
      if {$launch ne ""} {
        set late [expr {[dict get $latency $leaf] - $launch - $skew_allowance}]
        set penalty [expr {$late > 0 ? $late * $skew_weight * $dbu : 0.0}]
      }
      foreach unit $units {
        set distance [expr {[scan_distance $here $unit] + $penalty}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    foreach unit [scan_nearest_order [dict get $groups $best] $here] {
      lappend order {*}[lindex $unit 2]
      set here $unit
    }
    set launch [dict get $latency $best]
    dict unset groups $best
  }
  if {[llength $order] != [llength $flops]} {
    error "cqe scan restitch: chain $index lost flops ([llength $flops] to [llength $order])"
  }

  # REWIRE
  # Every link goes straight from QN to SI again, so the chain inverts once a flop as before.
  set before [scan_cross_links $flops]
  set emptied {}
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    lappend emptied [$scan_input getNet]
    $scan_input disconnect
  }
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      $output connect $previous
    }
  }

  # SCAN OUTPUT
  # The port gets a buffer of its own on the new last flop's QN net. The repeaters that led to it
  # before are left where they are, because repair often split the old last flop's net so that one
  # repeater drives the port and functional loads together; moving that repeater changed the logic.
  # A net left with the port's name is joined to the port again by the netlist writer, so it is
  # renamed before the new port net takes that name.
  set old_port_net [$scan_out getNet]
  $scan_out disconnect
  set named [$block findNet [$scan_out getName]]
  if {$named ne "NULL"} {
    $named rename scan_restitch_net_$index
  }
  lappend emptied $old_port_net
  set buffer_name scan_out_buffer_$index
  while {[$block findInst $buffer_name] ne "NULL"} {
    append buffer_name _
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
  set core [$block getCoreArea]
  set port_box [$scan_out getBBox]
  $buffer setLocation [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max([$port_box yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block [$scan_out getName]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  # REPEATERS LEFT WITHOUT LOAD
  while {[llength $emptied] > 0} {
    set net [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "" || ![scan_is_repeater $driver]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend emptied [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  puts "cqe scan restitch: chain $index, [llength $order] flops, [scan_cross_links $order] links between clock leaves (was $before)"
}
