# ============================================================================
# views.tcl: SS and FF views, saved stage, constraints and RC
# ============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN_NAME)

set_thread_count $::env(LAYOUT_THREADS)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The SRAMs have a single typical view, which serves both corners under the
# double derate of the SDC.
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $::env(VT_LIST) {
    set flavour [string map {L LVT R RVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# ECO room
# ----------------------------------------------------------------------------
# Padding lives in the session, not in the database, so every stage sets it
# again before it legalizes, or the free sites of the ECO room fill up.
source [file dirname [info script]]/padding.tcl

# ----------------------------------------------------------------------------
# Hold into the SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' single typical view leaves their own hold need at FF unknown, so
# paths that end on their input pins are repaired to SRAM_HOLD_MARGIN, above
# HOLD_MARGIN. Every other end is set aside by a hold false path for this
# pass and taken back after it; the clock uncertainty stays as the SDC sets it.
proc sram_input_pins {} {
  set macros {}
  foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend macros $cell
    }
  }
  return [get_pins -of_objects $macros -filter "direction == input"]
}

proc repair_sram_hold {args} {
  set sram [dict create]
  foreach pin [sram_input_pins] {
    dict set sram [get_full_name $pin] 1
  }
  if {[dict size $sram] == 0} {
    error "repair_sram_hold: no SRAM input pin found"
  }
  set others [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {![dict exists $sram [get_full_name $pin]]} {
      lappend others $pin
    }
  }
  set_false_path -hold -to $others
  repair_timing -hold -hold_margin $::env(SRAM_HOLD_MARGIN) {*}$args
  unset_path_exceptions -hold -to $others
}

# scan_en is held at 0 in func, so hold repair never sees its paths, which
# the mode shift times from a port delay of zero. With the case lifted and
# the minimum port delays of shift, its paths are repaired like the others.
# No maximum delay is set, so setup from the port stays untimed here, and
# once the case is set again the port delays have no effect.
proc repair_scan_enable_hold {args} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_input_delay {*}[at_mean_arrival clk] -min 0 $port
  set_input_delay {*}[at_mean_arrival reg_clk] -min 0 -add_delay $port
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$args
  set_case_analysis 0 $port
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Repair buffers are counted as the change in buffers and delay cells.
proc count_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# One line a corner, in ps, for the run table.
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "timing: %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

proc save_stage {name} {
  set dir $::env(STAGE_DIR)
  file mkdir $dir
  write_db  $dir/$name.odb
  write_def $dir/$name.def
}
