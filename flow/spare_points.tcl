# ============================================================================
# spare_points.tcl: spare cluster points and Vt from a placement
# ============================================================================

# Sourced by spares.tcl once the netlist has a global placement.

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
# Its boxes leave out the outer 1 % of the cells on each side, because a few
# of the register file's gates can be placed far from the rest, and a box
# over them would take a quarter of a smaller core.
set outliers 0.01
foreach pattern $::env(ECO_ROOM_PATTERNS) {
  lappend keep_out [grow [cells_box [find_instances $pattern] $outliers] $clearance]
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
set register_file_box [cells_box [find_instances u_register_file.*] $outliers]
foreach point [beside $register_file_box $gap $pitch] {
  if {[usable {*}$point]} {
    lappend extras [list regular "register file" {*}$point]
  }
}

# The register file runs along the die's west edge, so its access and
# read-data registers have nothing beside them. One cluster stands among
# each group, at the centre of its cells, for the decode and the read-back
# of a new register.
foreach patterns $access_groups {
  lassign [cells_box [find_instances {*}$patterns]] box_x0 box_y0 box_x1 box_y1
  lappend extras [list register "register access" [expr {($box_x0 + $box_x1) / 2.0}] [expr {($box_y0 + $box_y1) / 2.0}] \
    $patterns]
}

# Beside the miss table's allocation, whose entry state and last-allocation
# flops stand in the table's ECO room
set allocation_box [cells_box [find_instances {*}$allocation_patterns]]
foreach point [beside $allocation_box $gap $pitch] {
  if {[usable {*}$point]} {
    lappend extras [list allocation allocation {*}$point $allocation_patterns]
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
      lappend grid [list regular grid $x $y {}]
    }
  }
}
puts [format "spares: %d x %d grid at %.1f um, %d points free, %d served by extra clusters" \
  $columns $rows $pitch [llength $grid] $dropped]

# Clusters beside the miss table take SLVT cells, and so does a regular
# cluster within SPARE_SLVT_REACH of the table. A few of the table's cells
# sit at its far ports, so its box is taken over the central 80 % of its
# cells in each axis.
set table_box [cells_box [find_instances u_miss_handler.u_table.*] 0.1]

set clusters {}
foreach cluster [concat $grid $extras] {
  lassign $cluster kind place x y anchor
  if {$kind eq "allocation" || [distance $table_box $x $y] <= $::env(SPARE_SLVT_REACH)} {
    set vt SL
  } else {
    set vt R
  }
  lappend clusters [list [format "spare_c%02d" [llength $clusters]] $kind $place $vt $x $y $anchor]
}
