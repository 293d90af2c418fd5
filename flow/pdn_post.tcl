# VDDA CLEARANCE
# The M9 obstruction around the VDDA strap only steered pdngen away from it.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M9"} {
    odb::dbObstruction_destroy $obstruction
  }
}
