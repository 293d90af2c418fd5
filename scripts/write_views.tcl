source scripts/load_block.tcl
set out $::env(VIEW_OUT)
set name cqe_[string tolower $corner]
file mkdir $out

# TIMING MODEL
# The functional constraints without the board driver, which write_timing_model would count into every
# arc, and without the board load. The model's output tables start from the delay at the load that was
# in place when timing first ran, which write_timing_model keeps, so the chip would count it twice.
set ::cqe_timing_view 1
set sdc_mode func
rename set_load sdc_set_load
proc set_load {args} {}
source flow/cqe.sdc
rename set_load ""
rename sdc_set_load set_load
write_timing_model -library_name $name $out/$name.lib

# ABSTRACT AND NETLIST
# Fill, tap and decap cells have no signal pin and stay out of the netlist.
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $out/cqe.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/cqe.v
}
