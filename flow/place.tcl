# ============================================================================
# place.tcl: taps, placement, design repair and timing
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set halo $::env(MACRO_ROWS_HALO)
tapcell \
  -distance        $::env(TAP_DISTANCE) \
  -tapcell_master  TAPCELL_ASAP7_75t_R \
  -endcap_master   TAPCELL_ASAP7_75t_R \
  -halo_width_x    $halo \
  -halo_width_y    $halo
global_connect

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
# The B stepping adds a slot-reserve register beside register_file and a
# compare in the miss table's allocation. Padding their cells keeps free
# sites among them for up to 300 new instances without moving the rest. The
# parked store's free-map search is padded on both sides, because its small
# gates put more pins in a few square microns than global routing can serve.
source [file dirname [info script]]/padding.tcl
set_cell_padding

source [file dirname [info script]]/regions.tcl

# ----------------------------------------------------------------------------
# Spare cells, early
# ----------------------------------------------------------------------------
# The clusters stand at the points of a first placement of the netlist
# (SPARE_PASS=first, which stops after writing them) and are fixed there
# before the netlist is placed around them.
set spare_placement $::env(SPARE_PLACEMENT)
if {$spare_placement ni {late early none}} {
  error "place: SPARE_PLACEMENT must be late, early or none, not '$spare_placement'"
}
set first_pass [expr {[info exists ::env(SPARE_PASS)] && $::env(SPARE_PASS) eq "first"}]
if {$spare_placement eq "early" && !$first_pass} {
  source [file dirname [info script]]/spares.tcl
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The channel caps have done their work once the cells are spread. Left in,
# they mark the channels' taps as misplaced and would turn away the hold
# buffers that the clock tree stage puts there.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Spare cells, late
# ----------------------------------------------------------------------------
if {$first_pass || $spare_placement eq "late"} {
  source [file dirname [info script]]/spares.tcl
}
if {$first_pass} {
  exit
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------
# scan_en is held at 0 by case analysis, and repair leaves such nets alone.
# Lifting the case for this step gives its 13,000 scan flops a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# The early clusters were placed by the first placement, so the access and
# allocation registers must still stand beside them.
if {$spare_placement eq "early"} {
  check_spare_anchors $::env(SPARE_ANCHOR_REACH)
}

# Every placed cell, tap and macro must reach both supplies.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage place

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_design_area

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/timing_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
  -digits 1 > $reports/timing_paths.rpt

# Logic depth counts the cells between launch and capture.
proc write_depth_table {file_name args} {
  set report [open $file_name w]
  puts $report [format "%-64s %-64s %8s %6s" startpoint endpoint slack depth]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack {*}$args] {
    set depth 0
    foreach point [lrange [get_property $path_end points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
      }
    }
    puts $report [format "%-64s %-64s %8.1f %6d" \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack] $depth]
  }
  close $report
}

write_depth_table $reports/timing_depth.rpt
write_depth_table $reports/timing_depth_registers.rpt -from [all_registers] -to [all_registers]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The clock nets wait for the tree and are left out of this estimate.
global_route -verbose -allow_congestion -skip_large_fanout_nets 1000 \
  -congestion_report_file $reports/congestion.rpt
