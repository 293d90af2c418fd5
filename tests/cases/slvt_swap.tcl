# Bad input for scripts/slvt_share.tcl: a copy of SLVT_DB, written to SLVT_COPY, with 40% of its cells moved to SLVT.
read_db $::env(SLVT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL|SRAM)$} [$master getName] -> stem flavour]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
    continue
  }
  lappend cells [list $inst $stem $flavour]
  if {$flavour eq "SL"} {
    incr slvt
  }
}

set target [expr {int(ceil(0.40 * [llength $cells]))}]
foreach cell $cells {
  if {$slvt >= $target} {
    break
  }
  lassign $cell inst stem flavour
  if {$flavour eq "SL"} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "slvt_swap: $slvt of [llength $cells] cells are SLVT in $::env(SLVT_COPY)"
file mkdir [file dirname $::env(SLVT_COPY)]
write_db $::env(SLVT_COPY)
