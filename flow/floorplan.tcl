# CORE OUTLINE
# The core holds the synthesized cells, the SRAMs and the PHY at CQE_UTILIZATION, about 1.4:1 with the
# long side south. Width and height are multiples of 0.432 and 2.16 um, so that rows, sites and the M4
# and M5 tracks all line up with the core edges where the macros sit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area / ($::env(CQE_UTILIZATION) / 100.0)}]
set core_width [expr {max($::env(CQE_MIN_CORE_WIDTH), sqrt($core_area * $::env(CQE_ASPECT)))}]
set core_height [expr {max($core_area / $core_width, $core_width / 1.45)}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
# The outline is fixed at RTL freeze (specification, Floorplan, Outline): CQE_CORE_WIDTH and
# CQE_CORE_HEIGHT hold the core that the frozen RTL's areas gave, and later cell areas only show
# here as the utilization they reach in it.
if {[info exists ::env(CQE_CORE_WIDTH)] && [info exists ::env(CQE_CORE_HEIGHT)]} {
  puts "cqe floorplan: [format %.0f $cell_area] um2 would size the core [format %.3f $core_width] x [format %.3f $core_height] um at $::env(CQE_UTILIZATION)%"
  set core_width $::env(CQE_CORE_WIDTH)
  set core_height $::env(CQE_CORE_HEIGHT)
  puts "cqe floorplan: frozen core, utilization [format %.1f [expr {100.0 * $cell_area / ($core_width * $core_height)}]]%"
}
set margin 2.16
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
puts "cqe floorplan: cells and macros [format %.0f $cell_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um"

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# MACROS BY ROLE
# Each SRAM wrapper holds one macro named u_macro; the unit that owns it gives its role.
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set pointer_banks [macros_of fakeram_256x64 *u_pointer*]
set context_banks [macros_of fakeram_256x64 *u_context*]
set port_queues [macros_of fakeregfile_128x64 *]
set staging [macros_of fakeregfile_64x64 *]
set phy [lindex [macros_of sdphy *] 0]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# A pair faces one pin channel: the left macro is mirrored (pins east), the right one is not (pins west).
# Returns the x just past the pair and records the channel for a soft blockage.
proc place_pair {left right x y} {
  global cqe_channels
  lassign [macro_size $left] width height
  place_fixed $left $x $y MY
  set channel_left [expr {$x + $width}]
  set channel_right [expr {$channel_left + $::env(CQE_CHANNEL)}]
  lappend cqe_channels [list $channel_left $y $channel_right [expr {$y + $height}]]
  if {$right ne ""} {
    place_fixed $right $channel_right $y R0
    return [expr {$channel_right + [lindex [macro_size $right] 0]}]
  }
  return $channel_right
}
set ::cqe_channels {}

# PHY
# Centered on the south edge, on a 0.432 um grid so that its M5 pins sit on tracks.
lassign [macro_size $phy] phy_width phy_height
set phy_x [expr {round(($core_left + ($core_width - $phy_width) / 2) / 0.432) * 0.432}]
place_fixed $phy $phy_x $core_bottom R0
set keepout $::env(CQE_PHY_KEEPOUT)
set phy_keepout [list [expr {$phy_x - $keepout}] $core_bottom \
  [expr {$phy_x + $phy_width + $keepout}] [expr {$core_bottom + $phy_height + $keepout}]]

lassign [macro_size [lindex $pointer_banks 0]] ram_width ram_height
lassign [macro_size [lindex $port_queues 0]] queue_width queue_height
lassign [macro_size [lindex $staging 0]] staging_width staging_height
set ram_pair [expr {2 * $ram_width + $::env(CQE_CHANNEL)}]
set queue_pair [expr {2 * $queue_width + $::env(CQE_CHANNEL)}]

if {$::env(FLOORPLAN_CANDIDATE) eq "rows"} {
  # NORTH ROW: pointer banks 0 to 3, then context banks 0 to 3
  set north [concat [lrange $pointer_banks 0 3] $context_banks]
  set x $core_left
  set y [expr {$core_top - $ram_height}]
  foreach {left right} $north {
    set x [place_pair $left $right $x $y]
  }
  set north_end $x

  # SOUTH ROW: pointer banks 4 to 7 west of the PHY, staging and port queues east of it
  set x $core_left
  foreach {left right} [lrange $pointer_banks 4 7] {
    set x [place_pair $left $right $x $core_bottom]
  }
  set x [expr {$core_right - 2 * $queue_pair}]
  set queue_start $x
  foreach {left right} $port_queues {
    set x [place_pair $left $right $x $core_bottom]
  }
  set x [expr {([lindex $phy_keepout 2] + $queue_start - $queue_pair) / 2}]
  place_pair [lindex $staging 0] [lindex $staging 1] $x $core_bottom

  # pin ranges, clear of the macros along each edge
  set west_range [list [expr {$core_bottom + $ram_height + 1}] [expr {$core_top - $ram_height - 1}]]
  set east_range [list [expr {$core_bottom + $queue_height + 1}] [expr {$core_top - 1}]]
  set north_range [list [expr {$north_end + 1}] [expr {$core_right - 1}]]
} else {
  # WEST COLUMNS: pointer and context banks, three high, in two pairs of columns
  set banks [concat $pointer_banks $context_banks]
  set gap [expr {($core_height - 3 * $ram_height) / 2}]
  set rows [list $core_bottom [expr {$core_bottom + $ram_height + $gap}] [expr {$core_top - $ram_height}]]
  set x $core_left
  foreach column_pair {0 1} {
    set left_column [lrange $banks [expr {$column_pair * 6}] [expr {$column_pair * 6 + 2}]]
    set right_column [lrange $banks [expr {$column_pair * 6 + 3}] [expr {$column_pair * 6 + 5}]]
    foreach left $left_column right $right_column y $rows {
      set next [place_pair $left $right $x [expr {round($y / 0.048) * 0.048}]]
    }
    set x $next
  }

  # EAST COLUMN: port queues, pins facing west
  set y $core_top
  set x [expr {$core_right - $queue_width}]
  foreach queue $port_queues {
    set y [expr {$y - $queue_height}]
    place_fixed $queue $x $y R0
    lappend ::cqe_channels [list [expr {$x - $::env(CQE_CHANNEL)}] $y $x [expr {$y + $queue_height}]]
    set y [expr {$y - 2.16}]
  }

  # completion staging east of the PHY
  set x [expr {round(([lindex $phy_keepout 2] + 10) / 0.432) * 0.432}]
  place_pair [lindex $staging 0] [lindex $staging 1] $x $core_bottom

  set west_range [list [expr {$core_bottom + 1}] [expr {$core_top - 1}]]
  set east_range [list [expr {$core_bottom + 1}] [expr {$core_top - 1}]]
  set north_range [list [expr {$core_left + 2 * $ram_pair + 1}] [expr {$core_right - 1}]]
}

# PHY KEEP-OUT
# Rows are cut back around the PHY so that no cell, tap or filler comes within the keep-out.
lassign $phy_keepout keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  set row_y1 [expr {[$box yMax] / double($dbu)}]
  set row_x0 [expr {[$box xMin] / double($dbu)}]
  set row_x1 [expr {[$box xMax] / double($dbu)}]
  if {$row_y1 <= $keep_y0 || $row_y0 >= $keep_y1 || $row_x1 <= $keep_x0 || $row_x0 >= $keep_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set name [$row getName]
  set orientation [$row getOrient]
  set origin_y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  set left_sites [expr {int(floor(($keep_x0 - $row_x0) / $site_width))}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [expr {round($row_x0 * $dbu)}] $origin_y $orientation HORIZONTAL \
      $left_sites [$site getWidth]
  }
  set right_start [expr {$row_x0 + ceil(($keep_x1 - $row_x0) / $site_width) * $site_width}]
  set right_sites [expr {int(floor(($row_x1 - $right_start) / $site_width))}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site [expr {round($right_start * $dbu)}] $origin_y $orientation HORIZONTAL \
      $right_sites [$site getWidth]
  }
}

# The global placer does not read rows, so a hard blockage keeps it out of the keep-out as well.
odb::dbBlockage_create $block [expr {round($keep_x0 * $dbu)}] [expr {round($keep_y0 * $dbu)}] \
  [expr {round($keep_x1 * $dbu)}] [expr {round($keep_y1 * $dbu)}]

# CHANNEL BLOCKAGES
# Soft blockages keep the global placer's logic out of the pin channels, which stay free for the
# SRAM input and output flops and their hold buffers.
foreach channel $::cqe_channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# PINS BY SIDE
# Pad pins go straight down from the PHY's south pins to the die edge on M5.
foreach iterm [[$block findInst $phy] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match pad_* [[$iterm getMTerm] getName]]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    lassign [$iterm getAvgXY] found x y
    place_pin -pin_name [$bterm getName] -layer M5 -location [list [expr {$x / double($dbu)}] 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [ports_matching {sq_* cq_* ptr_* sdd_*}] -region "left:[join $west_range -]"
set_io_pin_constraint -pin_names [ports_matching {fl_*}] -region "right:[join $east_range -]"
set_io_pin_constraint -pin_names [ports_matching {csr_* scan_* core_clk reg_clk *_rst_n}] \
  -region "top:[join $north_range -]"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

# Pins stay where the floorplan put them: KEEP_VARS keeps FOOTPRINT_TCL set, so the place stage copies them.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}
