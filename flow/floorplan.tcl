# ============================================================================
# floorplan.tcl: outline, rows, macro band and channels
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Area to place
# ----------------------------------------------------------------------------
# Plain flops are counted at the size of the scan flop that replaces them.
proc scan_master {name} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> edge size vt]} {
    return "SDF${edge}x${size}_ASAP7_75t_$vt"
  }
  return ""
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan   [scan_master [$master getName]]
  if {$scan ne ""} {
    set master [[ord::get_db] findMaster $scan]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The north edge of the core sits on a 2.16 um step, eight rows and 45 M4
# tracks, so that SRAMs flush with it have their pins on the M4 tracks. The
# core's height is a whole number of rows, and the bottom margin takes up
# the rest of the step.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set row_height  0.27
set site_step   0.108
set top_step    2.16

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect)}] $row_height]
set core_width  [snap [expr {$core_area / $core_height}] $site_step]

set core_lx $margin
set core_uy [expr {ceil(($margin + $core_height) / $top_step - 1e-6) * $top_step}]
set core_ly [expr {$core_uy - $core_height}]
set core_ux [expr {$core_lx + $core_width}]
set die_ux  [expr {$core_ux + $margin}]
set die_uy  [expr {$core_uy + $margin}]

# The outline was frozen with the RTL. Every level keeps it, so the area
# derived above from the netlist is only reported.
if {$::env(DIE_AREA) ne ""} {
  lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
  lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
  puts [format "floorplan: derived core %.3f x %.3f um, frozen outline kept" $core_width $core_height]
  set core_width  [expr {$core_ux - $core_lx}]
  set core_height [expr {$core_uy - $core_ly}]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macro band
# ----------------------------------------------------------------------------
# Bank and way come from the instance path (g_bank[2].u_tlb_bank.u_way1 and
# the like), which follows the crossbar's bank numbering. The parked store's
# two SRAMs are ordered by their slot bit s[0]. Where the TLB ways share the
# parked store's master, the name alone tells them apart.
set tlb_macro   $::env(TLB_MACRO)
set tlb_macros  [dict create]
set park_macros [dict create]
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set indexed [expr {[regexp {bank[^0-9]*([0-9]+)} $name -> bank] && [regexp {way[^0-9]*([0-9]+)} $name -> way]}]
  if {$master eq $tlb_macro && ($indexed || $master ne "fakeram_256x64")} {
    if {!$indexed} {
      error "floorplan: no bank and way in the name of TLB SRAM $name"
    }
    dict set tlb_macros $bank $way $inst
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {([0-9]+)[^0-9]*$} [regsub {\.u_macro$} $name ""] -> index]} {
      error "floorplan: no SRAM index in the name of parked-store SRAM $name"
    }
    dict set park_macros $index $inst
  } else {
    error "floorplan: macro $name of unknown master $master"
  }
}
if {[dict size $tlb_macros] != 4 || [dict size $park_macros] != 2} {
  error "floorplan: expected 4 TLB banks and 2 parked-store SRAMs"
}

set tlb_master  [[ord::get_db] findMaster $tlb_macro]
set park_master [[ord::get_db] findMaster fakeram_256x64]
set tlb_width   [um [$tlb_master getWidth]]
set tlb_height  [um [$tlb_master getHeight]]
set park_width  [um [$park_master getWidth]]
set park_height [um [$park_master getHeight]]

# Four bank channels and the parked channel share the width left over by the
# six columns. Every channel lies on the pin side of its SRAMs. The crossbar
# and RS sit in the middle of the core, so the western banks are mirrored to
# face east and the eastern banks face west, each toward its own logic.
# Macros never abut. Their M4 supply rails and pins end 48 nm from their
# edges, and M4 needs 72 nm to the next macro's obstruction, so MACRO_GAP is
# kept between bank 3 and the parked pair, and WAY_GAP (no less) between the
# two ways.
# Stacked at the east edge, the parked pair makes a fifth column, and its
# channel takes the place of the gap to bank 3.
set macro_gap $::env(MACRO_GAP)
set park_placement $::env(PARK_PLACEMENT)
if {$park_placement eq "corner"} {
  set channel [expr {floor(($core_width - 4 * $tlb_width - 2 * $park_width - $macro_gap) / 5.0 / $site_step) * $site_step}]
} elseif {$park_placement eq "column"} {
  set channel [expr {floor(($core_width - 4 * $tlb_width - $park_width) / 5.0 / $site_step) * $site_step}]
} else {
  error "floorplan: PARK_PLACEMENT must be corner or column, not '$park_placement'"
}
if {$channel < 10.0} {
  error "floorplan: channels of $channel um are below the 10 um that the hold buffers need"
}

set way_gap     $::env(WAY_GAP)
set band_top    $core_uy
set band_bottom [expr {$core_uy - 2 * $tlb_height - $way_gap}]
set banks       [lsort -integer [dict keys $tlb_macros]]

# TLB banks, west to east, way 0 above way 1
set x $core_lx
foreach bank $banks {
  if {$bank < [llength $banks] / 2} {
    set orientation MY
    set bank_x($bank) $x
    set channel_x($bank) [expr {$x + $tlb_width}]
  } else {
    set orientation R0
    set channel_x($bank) $x
    set bank_x($bank) [expr {$x + $channel}]
  }
  foreach way {0 1} {
    set inst [dict get $tlb_macros $bank $way]
    set y    [expr {$band_top - ($way + 1) * $tlb_height - $way * $way_gap}]
    place_macro -macro_name [$inst getName] -location [list $bank_x($bank) $y] -orientation $orientation -exact
  }
  set x [expr {$x + $tlb_width + $channel}]
}

# Parked pair at the north-east corner, pins facing across their channel,
# or stacked at the east edge with slot 0 on top, pins facing west
set east_x    [expr {$core_ux - $park_width}]
set park_list [lmap index [lsort -integer [dict keys $park_macros]] {dict get $park_macros $index}]
if {$park_placement eq "corner"} {
  set park_y [expr {$band_top - $park_height}]
  set west_x [expr {$east_x - $channel - $park_width}]
  place_macro -macro_name [[lindex $park_list 0] getName] -location [list $west_x $park_y] -orientation MY -exact
  place_macro -macro_name [[lindex $park_list 1] getName] -location [list $east_x $park_y] -orientation R0 -exact
} else {
  set park_y [expr {$band_top - 2 * $park_height - $macro_gap}]
  foreach inst $park_list slot {0 1} {
    set y [expr {$band_top - ($slot + 1) * $park_height - $slot * $macro_gap}]
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  }
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows, halos and channels
# ----------------------------------------------------------------------------
set halo $::env(MACRO_ROWS_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# The channels are for each SRAM's input flops, tag compare and read capture,
# and for the hold buffers that come with the clock tree (about five on every
# SRAM input). A density cap keeps other logic out until then.
set channel_density $::env(CHANNEL_MAX_DENSITY)
foreach bank $banks {
  set lx $channel_x($bank)
  create_blockage -region [list $lx $band_bottom [expr {$lx + $channel}] $band_top] -max_density $channel_density
}
if {$park_placement eq "corner"} {
  create_blockage -region [list [expr {$west_x + $park_width}] $park_y $east_x $band_top] -max_density $channel_density
} else {
  create_blockage -region [list [expr {$east_x - $channel}] $park_y $east_x $band_top] -max_density $channel_density
}

puts [format "floorplan: channels %.3f um, band %.3f to %.3f um" $channel $band_bottom $band_top]

# Density caps over the router's hot spots
foreach {name x1 y1 x2 y2 density} $::env(DENSITY_REGIONS) {
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
  puts [format "floorplan: %s held to %d %% from (%.2f, %.2f) to (%.2f, %.2f) um" $name $density $x1 $y1 $x2 $y2]
}

save_stage floorplan
