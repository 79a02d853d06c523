# ============================================================================
# pins.tcl: south and west pin walls from pin_order.txt
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set die_lx  [expr {double([$die xMin]) / $dbu}]
set die_ly  [expr {double([$die yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Committed order
# ----------------------------------------------------------------------------
set order_file [file join [file dirname [info script]] pin_order.txt]
set edges [dict create south {} west {}]
set handle [open $order_file]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge port
  dict lappend edges $edge $port
}
close $handle

set listed [concat [dict get $edges south] [dict get $edges west]]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] is missing from $order_file"
  }
}
if {[llength $listed] != [llength [$block getBTerms]]} {
  error "pins: $order_file lists [llength $listed] ports, the design has [llength [$block getBTerms]]"
}

# ----------------------------------------------------------------------------
# Track grids
# ----------------------------------------------------------------------------
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set track_offset [dict create M4 0.012 M5 0.012 M6 0.016 M7 0.016]
set track_pitch  [dict create M4 0.048 M5 0.048 M6 0.064 M7 0.064]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# All 442 wide-port pins share the core's width, alternating between M5 and
# M7 so that each layer sees twice the mean pitch.
set south [dict get $edges south]
set pitch [expr {($core_ux - $core_lx) / [llength $south]}]
set index 0
foreach port $south {
  set layer [lindex {M5 M7} [expr {$index % 2}]]
  set x [on_track [expr {$core_lx + ($index + 0.5) * $pitch}] \
           [dict get $track_offset $layer] [dict get $track_pitch $layer]]
  place_pin -pin_name $port -layer $layer -location [list $x $die_ly] -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the south edge at %.3f um" [llength $south] $pitch]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# The west pins stay below the macro band, whose bank 0 SRAMs stand against
# the west edge.
set band_bottom $core_ly
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
    if {$band_bottom == $core_ly || $bottom < $band_bottom} {
      set band_bottom $bottom
    }
  }
}
set west  [dict get $edges west]
set span  [expr {$band_bottom - $::env(MACRO_ROWS_HALO) - $core_ly}]
set pitch [expr {$span / [llength $west]}]
set index 0
foreach port $west {
  set layer [lindex {M4 M6} [expr {$index % 2}]]
  set y [on_track [expr {$core_ly + ($index + 0.5) * $pitch}] \
           [dict get $track_offset $layer] [dict get $track_pitch $layer]]
  place_pin -pin_name $port -layer $layer -location [list $die_lx $y] -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the west edge at %.3f um" [llength $west] $pitch]

save_stage pins
