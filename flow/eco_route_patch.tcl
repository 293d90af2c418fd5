# ROUTE PATCH, in a session of its own (flow/eco_route_repair.tcl starts it)
# Routes the nets in PATCH_NETS and holds every other wire as it is. The design comes from a DEF
# (PATCH_HELD_DEF, every wire of the layout), since the router started on the database re-checks
# the kept wires, and on the fifteenth pass's layout it counted 1,735 markers among them and then
# stopped on a pin without access point (DRT-1231) of a net that it had not been asked to route.
# Here every other routed signal net becomes a special net whose shapes are its wire's shapes, so
# the router sees them as fixed and routes only the named nets, from their guides (PATCH_GUIDES).
# Writes the whole routed design to PATCH_OUT_DEF; the caller takes the named nets from it.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PATCH_HELD_DEF)
set block [ord::get_db_block]
set patch_nets $::env(PATCH_NETS)

# Held nets
set held 0
set held_shapes 0
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $patch_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "cqe route patch: $held nets held as special wires ($held_shapes shapes)"
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "cqe route patch: net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Routing of the named nets
read_guides $::env(PATCH_GUIDES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(PATCH_OUT_DEF).drc.rpt -verbose 1
foreach name $patch_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "cqe route patch: net $name has no wire after routing"
  }
}
write_def $::env(PATCH_OUT_DEF)
