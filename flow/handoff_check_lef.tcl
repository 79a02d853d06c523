# ============================================================================
# handoff_check_lef.tcl: read back the abstract against the pin list
# ============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN_NAME)
set out      $::env(HANDOFF_DIR)

proc fail {message} {
  puts "readback: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Fresh session with the technology LEF
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $out/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "LEF: no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Class and size
# ----------------------------------------------------------------------------
set handle [open $out/${design}_pins.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {![regexp {die ([0-9.]+) x ([0-9.]+) um} [lindex $lines 1] -> die_x die_y]} {
  fail "pins: no die size in ${design}_pins.txt"
}
if {[$master getType] ne "BLOCK"} {
  fail "LEF: class [$master getType]"
}
if {[um [$master getWidth]] != $die_x || [um [$master getHeight]] != $die_y} {
  fail "LEF: size [um [$master getWidth]] x [um [$master getHeight]] against the die $die_x x $die_y"
}

# ----------------------------------------------------------------------------
# Signal pins against the layout's positions
# ----------------------------------------------------------------------------
set checked 0
foreach line $lines {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge rank port layer x_min y_min x_max y_max
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    fail "LEF: no pin $port"
  }
  set found 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer
          && [um [$box xMin]] == $x_min && [um [$box yMin]] == $y_min
          && [um [$box xMax]] == $x_max && [um [$box yMax]] == $y_max} {
        set found 1
      }
    }
  }
  if {!$found} {
    fail "LEF: pin $port has no $layer shape at ($x_min $y_min) ($x_max $y_max)"
  }
  incr checked
}

set signals 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$signals != $checked} {
  fail "LEF: $signals signal pins, the pin list has $checked"
}

# ----------------------------------------------------------------------------
# Supplies and obstructions
# ----------------------------------------------------------------------------
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    fail "LEF: no $type pin $name"
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    incr straps [llength [$mpin getGeometry]]
  }
  puts "readback: $name has $straps shapes"
}

set layers {}
foreach box [$master getObstructions] {
  lappend layers [[$box getTechLayer] getName]
}
set layers [lsort -unique $layers]
if {[llength $layers] == 0} {
  fail "LEF: no obstructions"
}

puts "readback: LEF macro $design, [um [$master getWidth]] x [um [$master getHeight]] um,\
  $checked signal pins where the layout has them, obstructions on [join $layers {, }]"
