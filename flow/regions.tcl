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
