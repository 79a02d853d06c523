# ============================================================================
# finish.tcl: fill, final checks, DEF and netlist out
# ============================================================================

source [file dirname [info script]]/views.tcl

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)
file mkdir $reports

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slew on the scan enable tree
# ----------------------------------------------------------------------------
# The route stage lists the drivers that break the slew limit once scan_en is
# free. Each takes the SLVT cell of its footprint, whose pins lie where the
# wires end.
set handle [open [file dirname $::env(INPUT_DB)]/slew_drivers.txt]
set drivers [split [string trim [read $handle]] "\n"]
close $handle
foreach name $drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  set master [[$inst getMaster] getName]
  set faster [[ord::get_db] findMaster [regsub {_(L|R)$} $master "_SL"]]
  if {$faster eq "NULL" || [$faster getName] eq $master} {
    puts "finish: $name ($master) has no faster cell of its footprint"
    continue
  }
  $inst swapMaster $faster
  puts "finish: $name from $master to [$faster getName]"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: they carry the rails alone and cannot touch the routed
# wires. The taps stay where they are.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every site of every row must now hold a cell.
set row_area  0
set cell_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set square [expr {double([$block getDefUnits]) ** 2}]
puts [format "fill: rows %.1f um2, cells %.1f um2, left open %.3f um2" \
  [expr {$row_area / $square}] [expr {$cell_area / $square}] [expr {($row_area - $cell_area) / $square}]]

drt::check_drc -output_file $reports/drc.rpt
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antennas: $antennas"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
save_stage finish
write_verilog $reports/finish.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/finish.spef
read_spef $reports/finish.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corners finish
report_clock_skew
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance} > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance} > $reports/hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $reports/hold_slow.rpt
report_checks -path_delay max -corner fast -group_path_count 5 > $reports/setup_fast.rpt
