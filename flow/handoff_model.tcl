# ============================================================================
# handoff_model.tcl: Liberty timing model of one corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN_NAME)
set process  $::env(HANDOFF_PROCESS)
set out      $::env(HANDOFF_DIR)

set_thread_count $::env(LAYOUT_THREADS)

# ----------------------------------------------------------------------------
# Timing views of this corner only
# ----------------------------------------------------------------------------
# With both corners in one session, the FF model took the SS clock-to-output
# times, which hides hold misses at the top level.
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
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
# The constraints are the hand-off SDC without its driving cells, which
# would otherwise be counted into every arc from an input, the clock's too.
read_db $::env(INPUT_DB)
read_sdc $::env(HANDOFF_SDC)
read_spef $out/$design.spef

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set name ${design}_[string tolower $process]
write_timing_model -library_name $name -cell_name $design $out/$name.lib
