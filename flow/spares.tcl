# ============================================================================
# spares.tcl: spare cell clusters for metal-only fixes
# ============================================================================

# Sourced by place.tcl after global placement and ahead of scan stitching,
# so that the spare flops join the chains.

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

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------
# A cluster spreads about 1.5 um each way from its point once legalized, so
# each point keeps this clearance from the core edge, the macros' halos and
# the ECO room.
set clearance 2.0

set row_x {}
set row_y {}
foreach row [$block getRows] {
  lassign [microns [$row getBBox]] x0 y0 x1 y1
  lappend row_x $x0 $x1
  lappend row_y $y0 $y1
}
set core_box [list [tcl::mathfunc::min {*}$row_x] [tcl::mathfunc::min {*}$row_y] \
                   [tcl::mathfunc::max {*}$row_x] [tcl::mathfunc::max {*}$row_y]]
set usable [grow $core_box -$clearance]

set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend keep_out [grow [microns [$inst getBBox]] [expr {$::env(MACRO_ROWS_HALO) + $clearance}]]
  }
}

# The padded cells of the ECO room keep their free sites for the B stepping.
foreach pattern $::env(ECO_ROOM_PATTERNS) {
  lappend keep_out [grow [cells_box [find_instances $pattern]] $clearance]
}

proc usable {x y} {
  if {![inside $::usable $x $y]} {
    return 0
  }
  foreach box $::keep_out {
    if {[inside $box $x $y]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------
set pitch  $::env(SPARE_PITCH)
set gap    [expr {2 * $clearance}]
set extras {}

# Beside the register file
set register_file_box [cells_box [find_instances u_register_file.*]]
foreach point [beside $register_file_box $gap $pitch] {
  if {[usable {*}$point]} {
    lappend extras [list regular "register file" {*}$point]
  }
}

# The register file runs along the die's west edge, so its access and
# read-data registers have nothing beside them. One cluster stands among
# each group, at the centre of its cells, for the decode and the read-back
# of a new register.
foreach patterns {{u_register_file.access_addr* u_register_file.access_we* u_register_file.pending*}
                  {u_register_file.ack_rdata*}} {
  lassign [cells_box [find_instances {*}$patterns]] box_x0 box_y0 box_x1 box_y1
  lappend extras [list register "register access" [expr {($box_x0 + $box_x1) / 2.0}] [expr {($box_y0 + $box_y1) / 2.0}]]
}

# Beside the miss table's allocation, whose entry state and last-allocation
# flops stand in the table's ECO room
set allocation_box [cells_box [find_instances u_miss_handler.u_table.state* u_miss_handler.u_table.allocated_last*]]
foreach point [beside $allocation_box $gap $pitch] {
  if {[usable {*}$point]} {
    lappend extras [list allocation allocation {*}$point]
  }
}

# Grid, less the points that an extra cluster already serves
set merge [expr {$pitch / 4.0}]
lassign $core_box x0 y0 x1 y1
set columns [expr {int(($x1 - $x0) / $pitch)}]
set rows    [expr {int(($y1 - $y0) / $pitch)}]
set left    [expr {$x0 + ($x1 - $x0 - ($columns - 1) * $pitch) / 2.0}]
set bottom  [expr {$y0 + ($y1 - $y0 - ($rows - 1) * $pitch) / 2.0}]
set grid    {}
set dropped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$left + $column * $pitch}]
    set y [expr {$bottom + $row * $pitch}]
    set served 0
    foreach extra $extras {
      if {hypot([lindex $extra 2] - $x, [lindex $extra 3] - $y) < $merge} {
        set served 1
      }
    }
    if {$served} {
      incr dropped
    } elseif {[usable $x $y]} {
      lappend grid [list regular grid $x $y]
    }
  }
}
set clusters [concat $grid $extras]
puts [format "spares: %d x %d grid at %.1f um, %d points free, %d served by extra clusters" \
  $columns $rows $pitch [llength $grid] $dropped]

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

# Clusters beside the miss table take SLVT cells, and so does a regular
# cluster within SPARE_SLVT_REACH of the table. A few of the table's cells
# sit at its far ports, so its box is taken over the central 80 % of its
# cells in each axis.
set table_box [cells_box [find_instances u_miss_handler.u_table.*] 0.1]

set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr placed_cells
  }
}

set totals [dict create]
set index  0
foreach cluster $clusters {
  lassign $cluster kind place x y
  if {$kind eq "allocation" || [distance $table_box $x $y] <= $::env(SPARE_SLVT_REACH)} {
    set vt SL
  } else {
    set vt R
  }
  set name [format "spare_c%02d" $index]
  add_cluster $name [dict get $mix $kind] $vt $x $y
  dict for {cell count} [dict get $mix $kind] {
    dict incr totals "$cell $vt" $count
  }
  puts [format "spares: %s %-10s %-13s %-2s at (%6.1f, %6.1f) um" $name $kind $place $vt $x $y]
  incr index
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
puts [format "spares: %d gates and %d tie cells in %d clusters (%d grid, %d extra)" \
  $gates $ties $ties [llength $grid] [llength $extras]]
puts [format "spares: %d cells, %.2f %% of the %d placed cells (aim 1 %%), %.2f %% without the tie cells" \
  [expr {$gates + $ties}] [expr {100.0 * ($gates + $ties) / $placed_cells}] $placed_cells \
  [expr {100.0 * $gates / $placed_cells}]]

# Legalization keeps free sites beside each spare from here on.
set_spare_padding
