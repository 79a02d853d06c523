# ============================================================================
# metal_route.tcl: routes the changed nets among held wires
# ============================================================================

# A scratch session. Every net that the change leaves alone holds its wires
# as special wires, which the router can neither move nor reroute. The
# changed nets are routed on the lower layers only, and metal_wires.py takes
# their wires into the patched layout. Nothing else of this session is kept.

set platform $::env(PLATFORM_DIR)
set work     $::env(STAGE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef

# Read from the DEF: the router crashes on a held database read from .odb.
read_def $::env(SCRATCH_DEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# Old nets that gained pins, one "NET INSTANCE PIN" a line, and the nets that
# the change creates.
set changed [dict create]
set file [open $::env(ADDED_PINS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 3} {
    dict set changed [string map {\\ {}} [lindex $line 0]] 1
  }
}
close $file
set new_nets {}
set file [open $::env(NEW_NETS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 1} {
    lappend new_nets [lindex $line 0]
  }
}
close $file

# A name read back from DEF may keep the escapes of its brackets.
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "metal_route: no net $name"
}

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]

proc hold_wire {net} {
  global shape walker
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$shape getBox]
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via \
        [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# A changed net keeps its wires as they are. The router loads them and adds
# only the branches that reach its new pins, so the net is edited at its
# ends. A net with old wire above the route's top layer would be routed
# anew, so the change taps none (metal.tcl).
set top_level [[[[ord::get_db] getTech] findLayer $::env(ECO_DETAIL_TOP_LAYER)] getRoutingLevel]
set held        {}
set held_nets   0
set held_shapes 0
set route_nets  {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  if {[dict exists $changed $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $walker begin $wire
      while {[$walker next $shape]} {
        set layer [$shape getTechLayer]
        if {![$shape isVia] && [$layer getRoutingLevel] > $top_level} {
          error "metal_route: changed net $name has wire on [$layer getName], above $::env(ECO_DETAIL_TOP_LAYER)"
        }
      }
    }
    lappend route_nets $name
    continue
  }
  set count [hold_wire $net]
  if {$count > 0} {
    $net setSpecial
    lappend held $net
    incr held_nets
    incr held_shapes $count
  }
}
puts [format "metal_route: %d nets hold %d shapes, %d old nets gain pins" \
  $held_nets $held_shapes [llength $route_nets]]
if {[llength $route_nets] != [dict size $changed]} {
  error "metal_route: [dict size $changed] changed nets listed, [llength $route_nets] found"
}
foreach name $new_nets {
  if {[[find_net $name] getWire] ne "NULL"} {
    error "metal_route: new net $name has wires already"
  }
  lappend route_nets $name
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route \
  -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) \
  -top_routing_layer    $::env(ECO_DETAIL_TOP_LAYER) \
  -output_drc           $work/route_drc.rpt \
  -verbose 1

# Only the changed nets' wires leave this session. The held wires are
# dropped first, since some of their shapes have no form as special wires in
# a DEF.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $work/routed.def
set file [open $work/routed_nets.txt w]
puts $file [join $route_nets "\n"]
close $file
puts "metal_route: [llength $route_nets] nets routed"
if {[file size $work/route_drc.rpt] != 0} {
  error "metal_route: the route left violations, listed in route_drc.rpt"
}
