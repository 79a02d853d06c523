# ============================================================================
# metal_final.tcl: checks, parasitics and timing of the B1 layout
# ============================================================================

source flow/views.tcl

set block [ord::get_db_block]
set work  $::env(STAGE_DIR)
foreach file {drc.rpt antenna.rpt limits.rpt limits_scan_enable.rpt b1_paths.rpt} {
  file delete $work/$file
}
set problems {}

proc report_size {file} {
  if {![file exists $file]} {
    return -1
  }
  return [file size $file]
}

# ----------------------------------------------------------------------------
# Placement, wires and supplies
# ----------------------------------------------------------------------------
check_placement -verbose
detailed_route -check_only -output_drc $work/drc.rpt -verbose 1
set size [report_size $work/drc.rpt]
if {$size != 0} {
  lappend problems [expr {$size < 0 ? "drc.rpt was not written" : "drc.rpt lists router DRC violations"}]
}
set antennas [check_antennas -report_file $work/antenna.rpt]
puts "antennas: $antennas"
if {$antennas != 0} {
  lappend problems "$antennas antenna violations"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $work/final.odb
write_verilog $work/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/final.spef
read_spef $work/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corners final

report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/limits.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance} > $work/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance} > $work/hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $work/hold_slow.rpt
report_checks -path_delay max -corner fast -group_path_count 5 > $work/setup_fast.rpt

foreach corner {slow fast} {
  foreach {check option} {setup -max hold -min} {
    set slack [worst_slack -corner $corner $option]
    puts [format "timing: %s %s worst slack %.1f ps" $corner $check $slack]
    if {$slack < 0} {
      lappend problems [format "%s slack %.1f ps at the %s corner" $check $slack $corner]
    }
  }
}

# The walk limit's paths: through the allocation join, and into and out of
# the limit flops.
set join_net [get_nets u_miss_handler.u_table.b1_no_allocation]
set limit_flops {}
set file [open $::env(REGISTER_MAP)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    lappend limit_flops [lindex $line 0]
  }
}
close $file
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -through [get_pins -of_objects $join_net] \
    -fields {slew capacitance} -digits 1 >> $work/b1_paths.rpt
  report_checks -path_delay max -corner $corner -to [get_pins -of_objects [get_cells $limit_flops] -filter "direction == input"] \
    -digits 1 >> $work/b1_paths.rpt
  report_checks -path_delay min -corner $corner -to [get_pins -of_objects [get_cells $limit_flops] -filter "direction == input"] \
    -digits 1 >> $work/b1_paths.rpt
  report_checks -path_delay min -corner $corner -from [get_cells $limit_flops] -digits 1 >> $work/b1_paths.rpt
}
set walk_slack [get_property [lindex [find_timing_paths -path_delay max -corner slow -through [get_pins -of_objects $join_net]] 0] slack]
puts [format "timing: allocation join at SS %.1f ps" $walk_slack]

# Sign-off checks the slew of the scan enable tree, held constant by the SDC.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators > $work/limits_scan_enable.rpt
set_case_analysis 0 [get_ports scan_en]
foreach file {limits.rpt limits_scan_enable.rpt} {
  if {[report_size $work/$file] != 0} {
    lappend problems "$file lists slew, capacitance or fanout violations"
  }
}

foreach problem $problems {
  puts "metal: fail: $problem"
}
if {[llength $problems]} {
  error "metal: [llength $problems] checks failed, the first: [lindex $problems 0]"
}
puts "metal: all checks passed"
