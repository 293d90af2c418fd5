# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops.
# Their clock pins are taken off before the tree is built and hung on the register tree afterwards.
set ::cqe_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isClocked]} {
      continue
    }
    set sinks {}
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal] && [string match SDF* [[[$other getInst] getMaster] getName]]} {
        lappend sinks [[$other getInst] getName]
      }
    }
    lappend ::cqe_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $sinks]
    $iterm disconnect
  }
}
puts "cqe cts: [llength $::cqe_sram_clocks] SRAM clock pins held off the tree"
