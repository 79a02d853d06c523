# ============================================================================
# padding.tcl: placement padding for ECO room and dense logic
# ============================================================================

# Padding is not kept in the database, so every stage that legalizes cells
# sets it again before detailed placement.

proc cells_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend names [$inst getName]
        incr matched
      }
    }
    if {$matched == 0} {
      error "padding: no cell matches the pattern $pattern"
    }
  }
  return $names
}

# Synthesis flattens the free-map search of the parked store into
# thousands of small gates at the top level, so they are found by the nets
# that they drive or read, which keep the unit's name.
proc cells_on_nets {patterns} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set net_name [string map {\\ {}} [$net getName]]
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern $net_name]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend names [$inst getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "padding: no cell is on a net that matches $patterns"
  }
  return $names
}

proc set_cell_padding {} {
  # Room for the functional ECO
  set eco_cells [cells_matching $::env(ECO_ROOM_PATTERNS)]
  set_placement_padding -instances [get_cells $eco_cells] -right $::env(ECO_PADDING_SITES)

  # Dense logic
  set dense_cells [cells_on_nets $::env(DENSE_NET_PATTERNS)]
  set sites $::env(DENSE_PADDING_SITES)
  set_placement_padding -instances [get_cells $dense_cells] -left $sites -right $sites

  puts "padding: [llength $eco_cells] cells for the ECO, [llength $dense_cells] dense cells"
  set_spare_padding
}

# Spare cells keep free sites on both sides, so that a metal fix can reach
# their pins among routed neighbours. They exist from placement on.
proc set_spare_padding {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares [$inst getName]
    }
  }
  if {[llength $spares]} {
    set sites $::env(SPARE_PADDING_SITES)
    set_placement_padding -instances [get_cells $spares] -left $sites -right $sites
    puts "padding: [llength $spares] spare cells"
  }
}
