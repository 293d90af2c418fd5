# Writes the hand-off views of the routed block, one corner a session:
# VIEW_DB, VIEW_SPEF, VIEW_CORNER (slow, typical or fast) and VIEW_OUT name the inputs and the folder.
set corner $::env(VIEW_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7
set suffix [dict get {slow SS typical TT fast FF} $corner]
set phy [dict get {slow ss typical tt fast ff} $corner]

# LIBRARIES
foreach library [glob $kit/lib/NLDM/*_${suffix}_nldm_*.lib*] {
  if {![regexp {SRAM|DFFHQNV|DFFHQNH|DFHV} $library]} {
    read_liberty $library
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_liberty views/sdphy_$phy.lib

# DESIGN
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
set ::cqe_timing_view 1
set sdc_mode func
source flow/cqe.sdc

# VIEWS
file mkdir $::env(VIEW_OUT)
write_timing_model -library_name cqe_$corner $::env(VIEW_OUT)/cqe_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/cqe.lef
  write_verilog $::env(VIEW_OUT)/cqe.v
  write_sdc -no_timestamp $::env(VIEW_OUT)/cqe.sdc
}
