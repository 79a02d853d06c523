# ============================================================================
# regions.tcl: placement region of the free-map search
# ============================================================================

# Sourced by place.tcl ahead of global placement, once the scan stage has
# swapped the flops, since a swapped flop is a new instance.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Free-map search
# ----------------------------------------------------------------------------
# The parked store's free maps and their search are kept in a region of
# their own on the miss table's side. Its SRAM write and read registers stay
# free to stand in the parked channel. SEARCH_CELLS is a list of patterns,
# so that other units (the miss table in trial D6) can share the region.
# Global placement keeps every cell outside the group out of the region,
# although its type is inclusive.
if {$::env(SEARCH_REGION) ne ""} {
  set region [odb::dbRegion_create $block search]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $::env(SEARCH_REGION) {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region search]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set member 0
    if {![[$inst getMaster] isBlock]} {
      foreach pattern $::env(SEARCH_CELLS) {
        if {[string match $pattern $name]} {
          set member 1
        }
      }
    }
    foreach pattern $::env(SEARCH_EXCLUDED) {
      if {[string match $pattern $name]} {
        set member 0
      }
    }
    if {$member} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "regions: %d search cells held from (%.2f, %.2f) to (%.2f, %.2f) um" $members {*}$::env(SEARCH_REGION)]
}

# ----------------------------------------------------------------------------
# Bank channels
# ----------------------------------------------------------------------------
# Each TLB bank's cells that match CHANNEL_REGION_CELLS (BANK standing for
# the bank's number) are held on the far side of its channel, in a region
# CHANNEL_REGION_HEIGHT tall and centred on the gap between its two ways. The
# pin side stays free for the hold buffers of the SRAM inputs, which the
# clock tree stage adds outside every group.
proc hold_in_region {name box patterns} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group   [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "regions: no cell matches $patterns"
  }
  puts [format "regions: %s, %d cells held from (%.2f, %.2f) to (%.2f, %.2f) um" $name $members {*}$box]
}

if {$::env(CHANNEL_REGION_CELLS) ne ""} {
  set region_width $::env(CHANNEL_REGION_WIDTH)
  set halo         $::env(MACRO_ROWS_HALO)
  set columns      [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TLB_MACRO) &&
        [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank] &&
        [regexp {way[^0-9]*([0-9]+)} [$inst getName] -> way]} {
      dict set columns $bank $way $inst
    }
  }

  # Banks 1 and 2 share one double channel, so a bank's channel is taken as
  # the narrowest gap between two macro columns.
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
  set spans   [lsort -real -index 0 $spans]
  set channel 1e9
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap > 1.0} {
      set channel [expr {min($channel, $gap)}]
    }
  }

  dict for {bank ways} $columns {
    set upper  [[dict get $ways 0] getBBox]
    set lower  [[dict get $ways 1] getBBox]
    set middle [expr {([$lower yMax] + [$upper yMin]) / 2.0 / $dbu}]
    set y1     [expr {$middle - $::env(CHANNEL_REGION_HEIGHT) / 2.0}]
    set y2     [expr {$middle + $::env(CHANNEL_REGION_HEIGHT) / 2.0}]
    if {[[dict get $ways 0] getOrient] eq "MY"} {
      set x2 [expr {double([$upper xMax]) / $dbu + $channel - $halo}]
      set x1 [expr {$x2 - $region_width}]
    } else {
      set x1 [expr {double([$upper xMin]) / $dbu - $channel + $halo}]
      set x2 [expr {$x1 + $region_width}]
    }
    hold_in_region bank$bank [list $x1 $y1 $x2 $y2] [string map [list BANK $bank] $::env(CHANNEL_REGION_CELLS)]
  }
}
