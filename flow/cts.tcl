# ============================================================================
# cts.tcl: clock trees, SRAM clock pins and repair at both corners
# ============================================================================

source [file dirname [info script]]/views.tcl

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between every switching port and its logic. Clock
# and constant ports are left out, and the legalization below places the new
# buffers. scan_en switches in shift, so its case is lifted while they go in.
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# Setup repair removes buffers that it finds idle, and on the 1.0 GHz grade
# it took the one on bat_valid. KEEP_PORT_BUFFERS keeps every port buffer
# from here on.
if {$::env(KEEP_PORT_BUFFERS)} {
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && [lsearch -exact $port_buffers $inst] < 0} {
        lappend port_buffers $inst
      }
    }
  }
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }
  puts "cts: [llength $port_buffers] port buffers kept"
}

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um. The trees are routed on M4
# to M7, so they are estimated as M5 wires (19 ohm/um).
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Left on clk, the SRAMs would get a macro tree of their own and be clocked
# well before their flops. Their pins are taken off the net here and hung on
# the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
      error "cts: SRAM [$inst getName] is clocked from [[$pin getNet] getName]"
    }
    $pin disconnect
    lappend sram_pins $pin
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set buffers_before [count_buffers]

# The tree's skew and slew limits are no OpenROAD options, so they come in
# through CTS_TOOL_ARGS.
clock_tree_synthesis \
  -root_buf  $::env(CLOCK_ROOT_BUFFER) \
  -buf_list  $::env(CLOCK_BUFFERS) \
  -apply_ndr $::env(CLOCK_NDR) \
  {*}$::env(CTS_TOOL_ARGS)

set tree_buffers [expr {[count_buffers] - $buffers_before}]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer beside its clock pin, which takes 25 fF. Its input
# is tried on every ungated clk net whose driver lies within SRAM_CLOCK_REACH
# and stays on the one that brings the SRAM's arrival at SS closest to the
# registers' mean less SRAM_CLOCK_LEAD. An SRAM clocked early gives its read
# path time and its inputs hold slack, and the input flops beside it have
# setup to spare.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated_branch {net port} {
  set branch {}
  while {1} {
    lappend branch $net
    if {[llength [$net getBTerms]] > 0} {
      if {[[lindex [$net getBTerms] 0] getName] eq $port} {
        return $branch
      }
      return {}
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc mean_arrival {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "cts: no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match "SDF*" [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops == 0} {
    continue
  }
  set branch [ungated_branch $net clk]
  if {[llength $branch] > 0} {
    lappend leaves [list $driver $branch]
  }
}
if {[llength $leaves] == 0} {
  error "cts: no ungated leaf of the clk tree found"
}

estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
  if {[catch {mean_arrival $pin slow} arrival] == 0} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set target [expr {$total / $count - $::env(SRAM_CLOCK_LEAD)}]
puts [format "cts: mean register arrival %.1f ps at SS over %d flops, SRAM target %.1f ps" \
  [expr {$total / $count}] $count $target]

set candidates [dict create]
foreach leaf $leaves {
  foreach net [lindex $leaf 1] {
    if {[llength [$net getBTerms]] == 0} {
      dict set candidates $net [driver_of $net]
    }
  }
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set reach [expr {$::env(SRAM_CLOCK_REACH) * [$block getDefUnits]}]
set index 0
foreach pin $sram_pins {
  set bbox  [$pin getBBox]
  set pin_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set pin_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net    [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED

  set sram_clock [get_pins "[get_full_name [get_cells [[$pin getInst] getName]]]/clk"]
  set best ""
  dict for {candidate driver} $candidates {
    lassign [$driver getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      continue
    }
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [mean_arrival $sram_clock slow]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $candidate
      set best_arrival $arrival
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} {
    error "cts: no ungated clk net within $::env(SRAM_CLOCK_REACH) um of [[$pin getInst] getName]"
  }
  [$buffer findITerm A] connect $best
  puts [format "cts: %s from %s at %.1f ps" [[$pin getInst] getName] [$best getName] $best_arrival]
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which the
# SDC reads from the tree once clock_tree_built is set.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_clock_skew
report_clock_latency
report_corners tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both corners are repaired in one pass. Design repair keeps SLEW_MARGIN in
# hand for the wire that routing adds. It runs again after hold repair, whose
# delay chains can break the limit, and hold is repaired once more. Hold
# repair is held to the same setup margin, so that it leaves no padded path
# closer to the clock than setup repair would.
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

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
set_cell_padding
detailed_placement
check_placement -verbose
global_connect

save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

puts "buffers: tree $tree_buffers, setup and design repair $setup_buffers, hold $hold_buffers"
report_corners cts
report_clock_skew
report_clock_latency
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance} > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance} > $reports/hold_fast.rpt
