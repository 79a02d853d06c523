# ============================================================================
# handoff_views.tcl: abstract, netlist, parasitics and pin positions
# ============================================================================

source [file dirname [info script]]/views.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set out   $::env(HANDOFF_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform has one set of extraction rules, so one SPEF serves both
# corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
write_abstract_lef $out/$design.lef

# Fillers and taps carry no signal and are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v

# ----------------------------------------------------------------------------
# Pin positions
# ----------------------------------------------------------------------------
set order_file [file join [file dirname [info script]] pin_order.txt]
set handle [open $order_file]
set order {}
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend order [lindex $line 0] [lindex $line 1]
  }
}
close $handle

set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {[llength $order] / 2 != $signals} {
  error "handoff: pin_order.txt lists [expr {[llength $order] / 2}] ports, the layout has $signals"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set lines {}
set previous [dict create south -1 west -1]
set index    [dict create south 0 west 0]
set misplaced 0
foreach {edge port} $order {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "handoff: port $port of pin_order.txt is not in the layout"
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "handoff: port $port has [llength $pins] pins"
  }
  set shapes [[lindex $pins 0] getBoxes]
  set box    [lindex $shapes 0]
  set layer  [[$box getTechLayer] getName]
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]

  # Order along the edge
  if {$edge eq "south"} {
    set along [expr {$lx + $ux}]
    set on_edge [expr {$ly == [[$block getDieArea] yMin]}]
  } else {
    set along [expr {$ly + $uy}]
    set on_edge [expr {$lx == [[$block getDieArea] xMin]}]
  }
  if {!$on_edge || $along <= [dict get $previous $edge]} {
    puts "handoff: $port is out of order or off the $edge edge"
    incr misplaced
  }
  dict set previous $edge $along
  dict incr index $edge

  lappend lines [format "%-6s %4d  %-22s %-3s %9s %9s %9s %9s" $edge [dict get $index $edge] $port $layer \
    [um $lx] [um $ly] [um $ux] [um $uy]]
}

set handle [open $out/${design}_pins.txt w]
puts $handle "# $design pin positions, written by the hand-off from the routed layout"
puts $handle "# die [um [[$block getDieArea] xMax]] x [um [[$block getDieArea] yMax]] um, origin at the lower left corner"
puts $handle [format "# %-4s %4s  %-22s %-3s %9s %9s %9s %9s" edge rank port layer x_min y_min x_max y_max]
puts $handle [join $lines "\n"]
close $handle
puts "handoff: [llength $lines] pins written, $misplaced out of order"

if {$misplaced > 0} {
  error "handoff: $misplaced pins do not follow pin_order.txt"
}
