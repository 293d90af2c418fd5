read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# NETLIST
# Tap, fill and decap cells have only supply pins and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# CHAIN TRACE
# Buffers and inverters between flops come from hold repair. Each is followed, and an inverter
# flips the expected polarity like the QN output of every scan flop does.
proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

# Scan inputs and chain ends reached from a net through repeaters, each with its inversion parity.
proc scan_loads {net parity scan_out} {
  set found {}
  foreach term [$net getBTerms] {
    if {$term eq $scan_out} {
      lappend found [list port $term $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $parity]
    } elseif {[is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [expr {$parity ^ [is_inverter $master]}]
          lappend found {*}[scan_loads [$output getNet] $next $scan_out]
        }
      }
    }
  }
  return $found
}

# Half cycles: odd at falling edges, where the testbench drives and samples, even at rising edges.
proc next_edge {half rising} {
  incr half
  if {($half % 2 == 0) != $rising} {
    incr half
  }
  return $half
}

set failures 0

# PORT NAMES
# A net that keeps the name of a port after the port was moved to another net is joined to that
# port in the written netlist.
foreach term [$block getBTerms] {
  set named [$block findNet [$term getName]]
  if {$named ne "NULL" && $named ne [$term getNet]} {
    puts "FAIL net [$named getName] is not on the port of its name"
    incr failures
  }
}

set table [open $::env(SCAN_CHAINS) w]
for {set index 0} {$index < 8} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    puts "FAIL chain $index: scan_in or scan_out is missing"
    incr failures
    continue
  }
  set net [$scan_in getNet]
  set parity 0
  set half -1
  set flops {}
  set broken ""
  while {1} {
    set loads [scan_loads $net $parity $scan_out]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {[lindex $load 1] getName}]
      set broken "[llength $loads] scan loads after [llength $flops] flops ($names)"
      break
    }
    lassign [lindex $loads 0] kind object parity
    if {$kind eq "port"} {
      break
    }
    if {[llength $flops] > 20000} {
      set broken "no end after 20000 flops"
      break
    }
    lappend flops [$object getName]
    set half [next_edge $half [string match SDFH* [[$object getMaster] getName]]]
    set parity [expr {$parity ^ 1}]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "QN of [$object getName] is open"
      break
    }
  }
  if {$broken ne ""} {
    puts "FAIL chain $index: $broken"
    incr failures
    continue
  }
  set latency [expr {([next_edge $half 0] + 1) / 2}]
  puts $table "$index [llength $flops] $parity $latency [lindex $flops 0] [lindex $flops end]"
  puts "chain $index: [llength $flops] flops, inverting $parity, $latency cycles"
}
close $table
if {$failures > 0} {
  exit 1
}
