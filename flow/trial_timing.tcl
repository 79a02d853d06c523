# ============================================================================
# trial_timing.tcl: slack and geometry of the allocation paths
# ============================================================================

# TRIAL_STAGE = place times a placed database with the views and wire
# estimate of the place stage. Any other stage reads a routed database with
# the SPEF of each corner and propagated clocks, as the route stage does.
set flow  [file dirname [info script]]
set stage $::env(TRIAL_STAGE)

if {$stage eq "place"} {
  source $flow/setup.tcl
  estimate_parasitics -placement
  set corner {}
} else {
  source $flow/views.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(TRIAL_SPEF_SLOW)
  read_spef -corner fast $::env(TRIAL_SPEF_FAST)
  set corner {-corner slow}
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out   [open $::env(TRIAL_OUT) w]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc emit {key value} {
  puts $::out "$key $value"
  puts "trial: $key $value"
}

proc cells {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend found $cell
    }
  }
  return $found
}

proc worst_path {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
               {*}$::corner {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# Pin walk is the Manhattan length from pin to pin along the path, and net
# HPWL the sum of the half perimeters of the nets that the path drives.
proc path_geometry {key path} {
  set insts  {}
  set nets   {}
  set walk   0.0
  set last   ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set dbpin [sta::sta_to_db_pin $pin]
    set inst  [$dbpin getInst]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
    lassign [pin_centre $dbpin] x y
    if {$last ne ""} {
      set walk [expr {$walk + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
    set net [$dbpin getNet]
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0 && [$dbpin isOutputSignal]} {
      lappend nets $net
    }
  }

  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {[$box xMin] / $::units}]
    lappend ys [expr {[$box yMin] / $::units}]
  }

  set hpwl 0.0
  foreach net $nets {
    set net_xs {}
    set net_ys {}
    foreach iterm [$net getITerms] {
      lassign [pin_centre $iterm] x y
      lappend net_xs $x
      lappend net_ys $y
    }
    set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$net_xs] - [tcl::mathfunc::min {*}$net_xs] \
                          + [tcl::mathfunc::max {*}$net_ys] - [tcl::mathfunc::min {*}$net_ys]}]
  }

  emit ${key}_cells    [llength $insts]
  emit ${key}_box      [format "%.1fx%.1f" [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                                           [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  emit ${key}_pin_walk [format "%.1f" $walk]
  emit ${key}_net_hpwl [format "%.1f" $hpwl]
  emit ${key}_insts    [join [lmap inst $insts {$inst getName}] ,]
}

proc family {key from to} {
  set args {}
  if {[llength $from]} {
    lappend args -from [cells $from]
  }
  if {[llength $to]} {
    lappend args -to [cells $to]
  }
  set path [worst_path {*}$args]
  if {$path eq ""} {
    emit ${key}_slack NA
    return
  }
  emit ${key}_slack [format "%.1f" [get_property $path slack]]
  emit ${key}_start [get_full_name [get_property $path startpoint]]
  emit ${key}_end   [get_full_name [get_property $path endpoint]]
  path_geometry $key $path
}

# ----------------------------------------------------------------------------
# Path families
# ----------------------------------------------------------------------------
# TRIAL_FAMILIES names a script of further families, read after these.
set table u_miss_handler.u_table
set join_ends [list $table.state* $table.allocated_last*]

family loop {u_miss_handler.u_replay.engine_entry*} {u_miss_handler.u_park.free_count*}
family join {} $join_ends
family allocation {} [concat $join_ends [list $table.busy* $table.age* $table.stale* $table.written* \
                                             $table.g_entry*.u_page_gate* $table.g_entry*.u_tail_gate*]]
family grade {u_miss_handler.u_queue.event_miss_groups*} {u_register_file.g_counter\[2\].value*}
family counter {} {u_register_file.g_counter*}
if {[info exists ::env(TRIAL_FAMILIES)] && $::env(TRIAL_FAMILIES) ne ""} {
  source $::env(TRIAL_FAMILIES)
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set path [worst_path]
emit worst_slack [format "%.1f" [get_property $path slack]]
emit worst_start [get_full_name [get_property $path startpoint]]
emit worst_end   [get_full_name [get_property $path endpoint]]
emit tns         [format "%.1f" [total_negative_slack {*}$corner -max]]
close $out
