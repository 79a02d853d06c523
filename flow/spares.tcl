# ============================================================================
# spares.tcl: spare cell clusters for metal-only fixes
# ============================================================================

# Sourced by place.tcl ahead of scan stitching, so that the spare flops join
# the chains. In the first placement of the early flow (SPARE_PASS=first) it
# only writes the cluster list.

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Mix and masters
# ----------------------------------------------------------------------------
set cells      $::env(SPARE_CELLS)
set mix [dict create]
foreach kind {regular register allocation} {
  set counts $::env(SPARE_[string toupper $kind])
  if {[llength $counts] != [llength $cells]} {
    error "spares: SPARE_[string toupper $kind] must give a count for each of SPARE_CELLS"
  }
  foreach cell $cells count $counts {
    dict set mix $kind $cell $count
  }
}

set suffix {R _ASAP7_75t_R SL _ASAP7_75t_SL}
set kit_masters {}
foreach vt {R SL} {
  set handle [open $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  foreach {line name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $handle]] {
    lappend kit_masters $name
  }
  close $handle
}
foreach vt {R SL} {
  foreach cell $cells {
    set master $cell[dict get $suffix $vt]
    if {$master ni $kit_masters || [$db findMaster $master] eq "NULL"} {
      error "spares: $master is not in the kit's $vt library"
    }
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$::env(SPARE_TIE_CELL) ni $kit_masters || $tie_master eq "NULL"} {
  error "spares: tie cell $::env(SPARE_TIE_CELL) is not in the kit"
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc find_instances {args} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "spares: no instance matches $args"
  }
  return $found
}

proc first_pass {} {
  return [expr {[info exists ::env(SPARE_PASS)] && $::env(SPARE_PASS) eq "first"}]
}

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::units}}]
}

# Box of the cells in um. With a share above 0, as many cells are left out
# at each side in each axis.
proc cells_box {insts {share 0.0}} {
  set edges {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set skip [expr {int($share * [llength $edges])}]
  set last [expr {[llength $edges] - 1 - $skip}]
  set result {}
  foreach index {0 1} {
    lappend result [lindex [lsort -integer -index $index $edges] $skip $index]
  }
  foreach index {2 3} {
    lappend result [lindex [lsort -integer -index $index $edges] $last $index]
  }
  return [lmap value $result {expr {double($value) / $::units}}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

proc distance {box x y} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

# Points a gap outside each side of a box, no more than a pitch apart
proc beside {box gap pitch} {
  lassign $box x0 y0 x1 y1
  set points {}
  set across [expr {int(ceil(($x1 - $x0) / $pitch))}]
  for {set index 0} {$index < $across} {incr index} {
    set x [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $across}]
    lappend points [list $x [expr {$y0 - $gap}]] [list $x [expr {$y1 + $gap}]]
  }
  set up [expr {int(ceil(($y1 - $y0) / $pitch))}]
  for {set index 0} {$index < $up} {incr index} {
    set y [expr {$y0 + ($index + 0.5) * ($y1 - $y0) / $up}]
    lappend points [list [expr {$x0 - $gap}] $y] [list [expr {$x1 + $gap}] $y]
  }
  return $points
}

# The two register groups of the access clusters and the allocation
# registers. The early flow checks its clusters against them once the
# netlist is placed.
set access_groups {
  {u_register_file.access_addr* u_register_file.access_we* u_register_file.pending*}
  {u_register_file.ack_rdata*}
}
set allocation_patterns {u_miss_handler.u_table.state* u_miss_handler.u_table.allocated_last*}
set plan_file $::env(SPARE_PLAN)

if {$::env(SPARE_PLACEMENT) eq "early" && ![first_pass]} {
  set clusters {}
  set handle [open $plan_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    lappend clusters $line
  }
  close $handle
  puts "spares: [llength $clusters] clusters from $plan_file"
} else {
  source [file dirname [info script]]/spare_points.tcl
}

# ----------------------------------------------------------------------------
# Cluster list of the first placement
# ----------------------------------------------------------------------------
if {[first_pass]} {
  file mkdir [file dirname $plan_file]
  set handle [open $plan_file w]
  foreach cluster $clusters {
    puts $handle $cluster
    lassign $cluster name kind place vt x y
    puts [format "spares: %s %-10s %-13s %-2s at (%6.1f, %6.1f) um" $name $kind $place $vt $x $y]
  }
  close $handle
  puts "spares: [llength $clusters] clusters written to $plan_file"
  return
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Each cluster's gate inputs hang on one tie net, and its gates, tie cell and
# tie net are dont_touch, so that repair never resizes, buffers or removes
# them. The flops are left free, since the clock tree builder stops at a
# dont_touch sink. They take the ungated clock and scan enable, and scan
# stitching gives them SI and QN.
set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width  [expr {round(3.0 * $units)}]

proc add_cluster {name cells vt x y} {
  global block db units suffix tie_master clock_net enable_net row_height row_width

  set tie_net [odb::dbNet_create $block ${name}_tie]
  set tie     [odb::dbInst_create $block $tie_master ${name}_tielo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set members [list $tie]
  dict for {cell count} $cells {
    set master [$db findMaster $cell[dict get $suffix $vt]]
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_[string tolower $cell]_$index]
      foreach iterm [$inst getITerms] {
        switch -- [[$iterm getMTerm] getName] {
          CLK {$iterm connect $clock_net}
          SE  {$iterm connect $enable_net}
          SI  {}
          default {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
      }
      lappend members $inst
    }
  }

  # A dont_touch net takes no new pin, so the flags come last.
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1

  if {$::env(SPARE_PLACEMENT) eq "early"} {
    legalize_cluster $members $x $y
    return
  }

  # Rows of up to 3 um around the point
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set lines  [expr {($width + $row_width - 1) / $row_width}]
  set start  [expr {round($x * $units) - $row_width / 2}]
  set cursor $start
  set line_y [expr {round($y * $units) - $lines * $row_height / 2}]
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor > $start && $cursor + $cell_width > $start + $row_width} {
      set cursor $start
      incr line_y $row_height
    }
    $inst setLocation $cursor $line_y
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
  }
}

# ----------------------------------------------------------------------------
# Legal sites of the early clusters
# ----------------------------------------------------------------------------
# The early clusters are placed here, before the netlist, on free sites of
# the rows near their points, nearest first. As in legalization, a spare's
# padding holds no tap or end cap and overlaps no other spare's padding, and
# the rows stop short of the macros' halos. The cells are then fixed, so
# that placement and every later legalization work around them.
set spare_padding $::env(SPARE_PADDING_SITES)
set site_rows {}
set rows_at [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  dict lappend rows_at $row_y [llength $site_rows]
  lappend site_rows [dict create row_x $row_x row_y $row_y site $site_width count [$row getSiteCount] \
    orient [$row getOrient] bodies {} pads {}]
}

proc sites_of {row_index x0 x1} {
  set row [lindex $::site_rows $row_index]
  set site [dict get $row site]
  set first [expr {int(floor(double($x0 - [dict get $row row_x]) / $site))}]
  set last  [expr {int(ceil(double($x1 - [dict get $row row_x]) / $site))}]
  return [list $first $last]
}

proc overlaps {intervals first last} {
  foreach interval $intervals {
    if {[lindex $interval 0] < $last && $first < [lindex $interval 1]} {
      return 1
    }
  }
  return 0
}

# Taps and end caps on the rows
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set row_y [$box yMin]} {$row_y < [$box yMax]} {incr row_y $row_height} {
    if {![dict exists $rows_at $row_y]} {
      continue
    }
    foreach index [dict get $rows_at $row_y] {
      set row [lindex $site_rows $index]
      set row_x [dict get $row row_x]
      set row_end [expr {$row_x + [dict get $row count] * [dict get $row site]}]
      if {[$box xMin] < $row_end && [$box xMax] > $row_x} {
        dict lappend row bodies [sites_of $index [$box xMin] [$box xMax]]
        lset site_rows $index $row
      }
    }
  }
}

proc legalize_cluster {members x y} {
  global site_rows spare_padding row_height units
  set point_x [expr {round($x * $units)}]
  set point_y [expr {round($y * $units)}]

  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 0
    set index 0
    foreach row $site_rows {
      set row_index $index
      incr index
      set cost_y [expr {abs([dict get $row row_y] + $row_height / 2 - $point_y)}]
      if {$best ne "" && $cost_y >= $best_cost} {
        continue
      }
      set site  [dict get $row site]
      set sites [expr {($width + $site - 1) / $site}]
      set start [expr {round(double($point_x - [dict get $row row_x] - $width / 2) / $site)}]
      set count [dict get $row count]
      for {set step 0} {$step < $count} {incr step} {
        set cost [expr {$cost_y + $step * $site}]
        if {$best ne "" && $cost >= $best_cost} {
          break
        }
        foreach first [list [expr {$start - $step}] [expr {$start + $step}]] {
          set last [expr {$first + $sites}]
          if {$first - $spare_padding < 0 || $last + $spare_padding > $count} {
            continue
          }
          set padded_first [expr {$first - $spare_padding}]
          set padded_last  [expr {$last + $spare_padding}]
          if {[overlaps [dict get $row bodies] $padded_first $padded_last]
              || [overlaps [dict get $row pads] $padded_first $padded_last]} {
            continue
          }
          set best [list $row_index $first $last]
          set best_cost $cost
          break
        }
        if {$best ne "" && [lindex $best 0] == $row_index} {
          break
        }
      }
    }
    if {$best eq ""} {
      error "spares: no free site for [$inst getName]"
    }

    lassign $best row_index first last
    set row [lindex $site_rows $row_index]
    dict lappend row bodies [list $first $last]
    dict lappend row pads [list [expr {$first - $spare_padding}] [expr {$last + $spare_padding}]]
    lset site_rows $row_index $row
    $inst setOrient [dict get $row orient]
    $inst setLocation [expr {[dict get $row row_x] + $first * [dict get $row site]}] [dict get $row row_y]
    $inst setPlacementStatus FIRM
  }
}

set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr placed_cells
  }
}

set totals [dict create]
foreach cluster $clusters {
  lassign $cluster name kind place vt x y
  add_cluster $name [dict get $mix $kind] $vt $x $y
  dict for {cell count} [dict get $mix $kind] {
    dict incr totals "$cell $vt" $count
  }
  puts [format "spares: %s %-10s %-13s %-2s at (%6.1f, %6.1f) um" $name $kind $place $vt $x $y]
}

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
puts [format "spares: %-10s %5s %5s" cell R SL]
set gates 0
set by_vt {R 0 SL 0}
foreach cell $cells {
  set counts {}
  foreach vt {R SL} {
    set count [expr {[dict exists $totals "$cell $vt"] ? [dict get $totals "$cell $vt"] : 0}]
    lappend counts $count
    dict incr by_vt $vt $count
    incr gates $count
  }
  puts [format "spares: %-10s %5d %5d" $cell {*}$counts]
}
set ties [llength $clusters]
puts [format "spares: %-10s %5d %5d" gates [dict get $by_vt R] [dict get $by_vt SL]]
puts [format "spares: %-10s %5d %5d" tie $ties 0]
set on_grid [llength [lsearch -all -index 2 $clusters grid]]
puts [format "spares: %d gates and %d tie cells in %d clusters (%d grid, %d extra)" \
  $gates $ties $ties $on_grid [expr {$ties - $on_grid}]]
puts [format "spares: %d cells, %.2f %% of the %d placed cells (aim 1 %%), %.2f %% without the tie cells" \
  [expr {$gates + $ties}] [expr {100.0 * ($gates + $ties) / $placed_cells}] $placed_cells \
  [expr {100.0 * $gates / $placed_cells}]]

# Legalization keeps free sites beside each spare from here on.
set_spare_padding

# ----------------------------------------------------------------------------
# Clusters against their registers
# ----------------------------------------------------------------------------
# Called once the netlist is placed. A cluster of the register file's access
# or the table's allocation must still stand within the limit of its
# registers' box, or a metal fix would run its logic across the core.
proc check_spare_anchors {limit} {
  set far {}
  foreach cluster $::clusters {
    lassign $cluster name kind place vt x y anchor
    if {[llength $anchor] == 0} {
      continue
    }
    set registers [find_instances {*}$anchor]
    set away [distance [cells_box $registers] $x $y]
    set spans {}
    foreach inst $registers {
      lassign [microns [$inst getBBox]] x0 y0 x1 y1
      lappend spans [expr {hypot(($x0 + $x1) / 2.0 - $x, ($y0 + $y1) / 2.0 - $y)}]
    }
    set median [lindex [lsort -real $spans] [expr {[llength $spans] / 2}]]
    puts [format "spares: %s %-10s %5.1f um from the box of its %d registers, median %5.1f um" \
      $name $kind $away [llength $registers] $median]
    if {$away > $limit} {
      lappend far $name
    }
  }
  if {[llength $far] > 0} {
    error "spares: [join $far {, }] stand more than $limit um from their registers"
  }
}
