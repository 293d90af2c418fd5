set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)

# LIBRARIES
# The flow's copies of the kit's libraries (scripts/flow_libs.sh): with the kit's own sequential files
# OpenSTA drops the clock edge through the free core gate, whose enable is tied high.
set library_dir $::env(VIEW_LIB_DIR)
if {![file exists $library_dir/flow_libs.done]} {
  error "load_block: no flow libraries in $library_dir"
}
foreach library [glob $library_dir/*_${corner}_nldm_*.lib*] {
  if {![regexp {SRAM|DFFHQNV|DFFHQNH|DFHV} $library]} {
    read_liberty $library
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_liberty views/sdphy_[string tolower $corner].lib

# DESIGN
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
