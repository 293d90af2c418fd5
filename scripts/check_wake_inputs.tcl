proc fail {message} {
  puts "WAKE CHECK FAIL $message"
  exit 1
}

set netlist $::env(WAKE_NETLIST)
set library_dir $::env(WAKE_LIB_DIR)
set kit $::env(FLOW_HOME)/platforms/asap7
if {![file exists $netlist]} {
  fail "no netlist $netlist"
}
if {![file exists $library_dir/flow_libs.done]} {
  fail "no flow libraries in $library_dir"
}

# Reading runs under catch, so that an STA error ends the check with a FAIL line and status 1.
if {[catch {

  # LIBRARIES
  # The slow corner, as scripts/load_block.tcl reads it.
  foreach library [glob $library_dir/*_SS_nldm_*.lib*] {
    if {![regexp {SRAM|DFFHQNV|DFFHQNH|DFHV} $library]} {
      read_liberty $library
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
  }
  read_liberty views/sdphy_ss.lib

  # DESIGN
  read_verilog $netlist
  link_design cqe
  set ::env(SIGNOFF_MODE) func
  read_sdc flow/cqe.sdc

} message]} {
  fail "STA: $message"
}

# A cell that no library defines is linked as an empty box, which would hide any path through it.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes] > 0} {
  fail "[llength $boxes] cells without a library cell, first [lindex $boxes 0]"
}

# WAKE FLOP
set wake [get_cells -hierarchical -filter "ref_name =~ *DFF*" u_clocks.wake_q*]
if {[llength $wake] != 1} {
  fail "expected one wake flop u_clocks.wake_q*, found [llength $wake]"
}
set wake_name [get_full_name $wake]
# The clock pin is left out, because the core clock port reaches it by design.
set wake_pins [get_pins -of_objects $wake -filter "direction == input && is_register_clock == 0"]

# PORT SEARCH
# One search for each input, so that every input that reaches the flop is named, not only the worst.
# Unconstrained paths are searched too, so that a port without input delay is not missed.
set inputs [all_inputs]
set reaching {}
if {[catch {
  foreach port $inputs {
    set paths [find_timing_paths -from $port -to $wake_pins -unconstrained \
      -group_path_count 20 -unique_paths_to_endpoint]
    if {[llength $paths] > 0} {
      set path [lindex $paths 0]
      lappend reaching "[get_full_name $port] ([get_full_name [get_property $path endpoint]])"
    }
  }
} message]} {
  fail "STA: $message"
}

if {[llength $reaching] > 0} {
  foreach input $reaching {
    puts "WAKE CHECK FAIL input $input reaches $wake_name"
  }
  exit 1
}
set pin_names [lmap pin $wake_pins {get_property $pin name}]
puts "WAKE CHECK PASS no path from the [llength $inputs] inputs to $wake_name\
  (pins [join $pin_names {, }]), func mode, netlist $netlist"
