set limit_pct 32.0
set database $::env(SLVT_DB)
if {![file exists $database]} {
  puts "FAIL no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# COUNT BY FLAVOUR
# Fill, tap and decap cells are counted on their own lines and stay out of the share, as do macros.
set flavours {R L SL SRAM other}
set physical {tap fill decap}
foreach group [concat $flavours $physical macro] {
  set count($group) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr count(macro)
  } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
    incr count(tap)
  } elseif {[string match DECAP* $name]} {
    incr count(decap)
  } elseif {[string match FILL* $name] || [$master getType] eq "CORE_SPACER"} {
    incr count(fill)
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}

set cells 0
foreach flavour $flavours {
  incr cells $count($flavour)
}
if {$cells == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}

# TABLE
set labels {R "R (RVT)" L "L (LVT)" SL "SL (SLVT)" SRAM "SRAM" other "other"}
puts [format "%-12s %8s %8s" flavour cells share]
foreach flavour $flavours {
  puts [format "%-12s %8d %7.1f%%" [dict get $labels $flavour] $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
puts [format "%-12s %8d" "standard" $cells]
foreach group [concat $physical macro] {
  puts [format "%-12s %8d   not counted" $group $count($group)]
}

set share [expr {100.0 * $count(SL) / $cells}]
puts [format "SLVT share %.1f%% of %d cells (limit %g%%)" $share $cells $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL SLVT share above the limit"
  exit 1
}
