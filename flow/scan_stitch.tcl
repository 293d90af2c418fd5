# PAD CLOCK
# The host clock pad pin goes straight to the PHY. Global placement buffers every port, so the buffer
# on sd_pad_clk is taken out again here.
set pad_buffers {}
foreach iterm [[[[ord::get_db_block] findBTerm sd_pad_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend pad_buffers [get_cells [$inst getName]]
  }
}
# remove_buffers with no instance strips every buffer of the design.
if {[llength $pad_buffers] > 0} {
  remove_buffers $pad_buffers
}

# SCAN CHAINS
# Eight chains, stitched by location: six share the core_clk flops, chain 6 takes the SD domain's flops
# and chain 7 the register port's. A chain keeps to one clock. A synchronizer's first stage is always
# followed by its own second stage, so that no chain ends on it and its output reaches nothing new.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_flops_of {clock} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc location_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Units are single flops, or a synchronizer's two stages kept in order.
# A synchronizer's second stage is the flop of the same synchronizer whose D follows the first stage's
# QN through a few gates (an inverter and the reset gate). Synthesis renames second stages after the nets
# they drive, so names alone can't pair them.
proc second_stage_of {inst} {
  set prefix [string range [$inst getName] 0 [expr {[string first sync_stage1_q [$inst getName]] - 1}]]
  set frontier [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || $cell eq $inst} {
          continue
        }
        if {[string match SDF* [[$cell getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$cell getName]] == 0} {
            return $cell
          }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_frontier [$output getNet]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return NULL
}

proc scan_units {flops} {
  set members {}
  foreach inst $flops {
    dict set members $inst 1
  }
  set second_stages {}
  foreach inst $flops {
    if {[string first sync_stage1_q [$inst getName]] >= 0} {
      set second [second_stage_of $inst]
      if {$second ne "NULL" && [dict exists $members $second]} {
        dict set second_stages $second $inst
        dict set pairs $inst $second
      }
    }
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $second_stages $inst]} {
      continue
    }
    set unit [list $inst]
    if {[info exists pairs] && [dict exists $pairs $inst]} {
      lappend unit [dict get $pairs $inst]
    }
    lappend units [concat [location_of $inst] [list $unit]]
  }
  return $units
}

proc serpentine_chains {units chain_count} {
  set units [lsort -real -index 1 $units]
  set per_chain [expr {int(ceil([llength $units] / double($chain_count)))}]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set rows {}
    foreach unit $band {
      dict lappend rows [expr {int([lindex $unit 1] / 5.4)}] $unit
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set sorted [lsort -real -index 0 [dict get $rows $row]]
      if {!$forward} {
        set sorted [lreverse $sorted]
      }
      foreach unit $sorted {
        lappend order {*}[lindex $unit 2]
      }
      set forward [expr {!$forward}]
    }
    lappend chains $order
  }
  return $chains
}

proc stitch {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      $output connect $previous
    }
  }

  # scan_out is tied low in the RTL until a chain drives it
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[llength [$old getITerms]] == 0} {
          odb::dbInst_destroy $tie
        }
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts "cqe scan: chain $index has [llength $flops] flops"
}

# The SD flops also reach core_clk through the test clock mux, so every flop is given to one chain
# group only: SD and register port first, the core chains take the rest.
set sd_flops [scan_flops_of sd_clk]
set reg_flops [scan_flops_of reg_clk]
set taken {}
foreach inst [concat $sd_flops $reg_flops] {
  dict set taken $inst 1
}
set core_flops {}
foreach inst [scan_flops_of core_clk] {
  if {![dict exists $taken $inst]} {
    lappend core_flops $inst
  }
}

set core_chains [serpentine_chains [scan_units $core_flops] $::env(CQE_SCAN_CORE_CHAINS)]
set index 0
foreach chain $core_chains {
  stitch $index $chain
  incr index
}
stitch 6 [lindex [serpentine_chains [scan_units $sd_flops] 1] 0]
stitch 7 [lindex [serpentine_chains [scan_units $reg_flops] 1] 0]
