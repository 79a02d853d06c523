# ============================================================================
# scan_stitch.tcl: scan chains stitched by placement
# ============================================================================

# Sourced by place.tcl after global placement, when every flop has a place.

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock net is followed back through clock gates, buffers and inverters
# to its port.
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match "ICG*" $master]} {
        set source [clock_source [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set source [clock_source [[$driver findITerm A] getNet]]
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk reg_clk}} {
    error "scan_stitch: flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The clk flops are cut into 15 horizontal strips of equal count. Each chain
# runs east through the upper half of its strip and back west through the
# lower half, so both of its ends lie near the scan pins on the west edge.
# The reg_clk flops make chain 15 alone.
proc strip_order {members} {
  set members [lsort -integer -index 1 $members]
  set half    [expr {[llength $members] / 2}]
  set lower   [lsort -integer -decreasing -index 0 [lrange $members 0 [expr {$half - 1}]]]
  set upper   [lsort -integer -index 0 [lrange $members $half end]]
  return [concat $upper $lower]
}

set core_chains 15
set core_flops  [lsort -integer -index 1 [dict get $flops clk]]
set count       [llength $core_flops]
set chains      {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($chain * $count) / $core_chains}]
  set last  [expr {(($chain + 1) * $count) / $core_chains - 1}]
  lappend chains [strip_order [lrange $core_flops $first $last]]
}
lappend chains [strip_order [dict get $flops reg_clk]]

# A chain must not end on the first stage of a synchronizer, whose output
# would reach scan_out unresolved. Such a flop is moved to the chain's head.
set chains [lmap chain $chains {
  set tail [lindex $chain end]
  if {[string match $::env(SYNC_FIRST_STAGE) [[lindex $tail 2] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 $tail]
  }
  set chain
}]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach member $chain {
    set inst [lindex $member 2]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous

    # A spare flop drives no logic, so its QN gets a net for the chain alone.
    set scan_output [$inst findITerm QN]
    if {[$scan_output getNet] eq "NULL"} {
      $scan_output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$scan_output getNet]
  }

  # scan_out is held low in the netlist, by a tie cell or a buffer behind
  # one. The port is taken over by a buffer from the chain's last flop.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end 2] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts [format "scan_stitch: chain %2d, %5d flops" $index [llength $chain]]
  incr index
}

# Tie cells and buffers left without loads are removed. A tie cell loses its
# last load only with the buffers, so the sweep runs twice. Spare gates and
# their tie cells drive nothing by design and are kept by their dont_touch.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

foreach pass {1 2} {
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]] && [drives_nothing $inst]} {
      odb::dbInst_destroy $inst
    }
  }
}
