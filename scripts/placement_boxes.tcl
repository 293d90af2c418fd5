# Writes the die, macro and cell boxes of a database for scripts/layout_image.py:
# BOX_DB names the database and BOX_OUT the text file.
read_db $::env(BOX_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BOX_OUT) w]

proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "sdphy" ? "phy" : "macro"}]
  } elseif {[string match *TAP* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
close $out
