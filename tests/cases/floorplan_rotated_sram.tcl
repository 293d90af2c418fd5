# Bad input for scripts/check_floorplan.tcl: one pointer bank turned to R180, so that its pins face the core edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
