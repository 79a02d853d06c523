# ============================================================================
# handoff_check_timing.tcl: read back models, netlist, SPEF and SDC
# ============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN_NAME)
set process  $::env(HANDOFF_PROCESS)
set mode     $::env(HANDOFF_MODE)
set out      $::env(HANDOFF_DIR)
set corner   [string tolower $process]

proc fail {message} {
  puts "readback: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Cell views of the corner
# ----------------------------------------------------------------------------
set lib_dir $platform/lib/NLDM
foreach vt $::env(VT_LIST) {
  set flavour [string map {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
if {[catch {read_verilog $out/$design.v; link_design $design} message]} {
  fail "netlist: $message"
}
set ports [get_ports *]
puts "readback: netlist links with [llength $ports] ports and [llength [get_cells *]] cells"

if {[catch {read_spef $out/$design.spef} message]} {
  fail "SPEF: $message"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# Read after linking, so that the netlist's module and not the model's cell
# becomes the top.
set model_file $out/${design}_$corner.lib
if {[catch {read_liberty $model_file} message]} {
  fail "model: $message"
}
set model [get_lib_cells -quiet ${design}_$corner/$design]
if {[llength $model] != 1} {
  fail "model: $model_file holds no cell $design"
}
# A bus is listed both whole and by its bits.
set port_names [lsort [lmap port $ports {get_name $port}]]
set buses [lsort -unique [lmap name $port_names {regsub {\[\d+\]$} $name {}}]]
set bits {}
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
  set name [get_name $pin]
  if {$name ni $port_names && $name ni $buses} {
    fail "model: pin $name is no port of the netlist"
  }
  if {$name in $port_names} {
    lappend bits $name
  }
}
if {[lsort $bits] ne $port_names} {
  fail "model: [llength $bits] pins against [llength $port_names] ports of the netlist"
}
puts "readback: model ${design}_$corner has the netlist's [llength $bits] ports as pins"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every message between the two marks fails the read-back.
puts "readback: checks begin"
if {[catch {read_sdc $out/${design}_$mode.sdc} message]} {
  fail "SDC: $message"
}
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
  -loops -generated_clocks
puts "readback: checks end"

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk reg_clk}} {
  fail "SDC: clocks are {$clocks}"
}
foreach clock {clk reg_clk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "SDC: $clock is not propagated"
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
puts [format "readback: %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner $mode \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
