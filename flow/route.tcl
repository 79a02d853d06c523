# ============================================================================
# route.tcl: global route, repair, antennas and detailed route
# ============================================================================

source [file dirname [info script]]/views.tcl

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)
file mkdir $reports

proc global_route_all {report} {
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -verbose -congestion_iterations $::env(ROUTE_ITERATIONS) \
    -congestion_report_file $report
}

# ----------------------------------------------------------------------------
# Clocks behind the tree
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route_all $reports/congestion_first.rpt
estimate_parasitics -global_routing
report_corners global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Slew margin and the second hold pass as after the tree
set buffers_before [count_buffers]
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set setup_buffers [expr {[count_buffers] - $buffers_before}]

set buffers_before [count_buffers]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
repair_sram_hold -setup_margin $::env(SETUP_MARGIN)
repair_scan_enable_hold -setup_margin $::env(SETUP_MARGIN)
set hold_buffers [expr {[count_buffers] - $buffers_before}]
puts "buffers: global route setup and design repair $setup_buffers, hold $hold_buffers"

set_cell_padding
detailed_placement
check_placement -verbose
global_connect

# The repair moved and added cells, so every net is routed again. A full
# global route of this block takes seconds.
global_route_all $reports/congestion.rpt
estimate_parasitics -global_routing
report_corners repaired

# ----------------------------------------------------------------------------
# Trials stop at the global route
# ----------------------------------------------------------------------------
# ROUTE_STOP=global ends the stage here, with the repaired global route's
# timing, database and estimated wires in global/. The stage's database is
# not written, so make runs the whole stage next time.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  set global_dir $reports/global
  file mkdir $global_dir
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end \
    > $global_dir/setup_ends.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew capacitance} \
    > $global_dir/setup_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > $global_dir/hold_fast.rpt
  write_db $global_dir/global.odb
  estimate_parasitics -global_routing -spef_file $global_dir/global.spef
  exit
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The platform's LEF has no antenna rules, so both checks are expected to
# find nothing. They run to show it.
set antenna_global [check_antennas -report_file $reports/antenna_global.rpt]
puts "antennas: $antenna_global on global routes"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Wires start at M2. With M1 open to the router, its M1 patches across the
# cells' M1 pins left V0 narrower than the metal around it (V0.M1.AUX.3).
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $reports/drc.rpt \
  -verbose              1

set antenna_detailed [check_antennas -report_file $reports/antenna.rpt]
puts "antennas: $antenna_detailed on detailed routes"

save_stage route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/route.spef
read_spef $reports/route.spef
report_corners route
report_clock_skew
report_clock_latency
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance} > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance} > $reports/hold_fast.rpt

# ----------------------------------------------------------------------------
# Slew on the scan enable tree
# ----------------------------------------------------------------------------
# scan_en is held at 0 by case analysis, so repair took its buffer tree as
# constant and never saw its slews, which sign-off checks. With the case
# lifted, the driver of every pin over the limit is listed here, and the fill
# stage swaps it to the SLVT cell of the same footprint, which needs no new
# wire. The swap waits for that stage because extraction drops the router's
# patches from this session.
unset_case_analysis [get_ports scan_en]
with_output_to_variable limits {report_check_types -max_slew -violators -corner slow}
set drivers {}
foreach line [split $limits "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    set driver [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
set handle [open $reports/slew_drivers.txt w]
puts -nonewline $handle [join $drivers "\n"]
close $handle
puts "route: [llength $drivers] drivers over the slew limit with scan_en free"

