# ============================================================================
# setup.tcl: read views, netlist, constraints and RC
# ============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Timing views, SS corner
# ----------------------------------------------------------------------------
set lib_dir $platform/lib/NLDM
foreach vt $::env(VT_LIST) {
  set flavour [string map {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(VT_LIST) {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram_256x64.lef

# A saved stage carries its own technology and masters.
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
}

read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $platform/setRC.tcl

# The platform leaves the power-only layers without resistance, and the
# drop analysis stops on them. Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

# ----------------------------------------------------------------------------
# Stage output
# ----------------------------------------------------------------------------
proc save_stage {name} {
  set dir $::env(STAGE_DIR)
  file mkdir $dir
  write_db  $dir/$name.odb
  write_def $dir/$name.def
}
