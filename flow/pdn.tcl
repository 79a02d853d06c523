# ============================================================================
# pdn.tcl: power grid from M1 rails to M9 straps
# ============================================================================

source [file dirname [info script]]/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M8 and M9 carry power alone and are sized for the macro band, which draws
# about 5 W/mm2. The bumps feed M9, so the M9 straps are the block's pins.
# M5 straps stand twice as dense as the platform's, because the drop was
# found to sit in the M2 rails between them under the address lanes. M7
# repeats each M5 strap on top, so that every M6 strap crossing reaches M8
# through M7 and not only the stacks. Doubling the M8 straps instead would
# double the stacks, whose M6 pads took the tracks of the write-data buses
# over the SRAM band, where M6 is the only horizontal signal layer.
set core_pitch  $::env(CORE_STRAP_PITCH)
set strap_width $::env(TOP_STRAP_WIDTH)
set strap_pitch $::env(TOP_STRAP_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $core_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.16  -spacing 0.072 -pitch $core_pitch -offset 0.26
if {$::env(BAND_STRAP_PITCH) eq ""} {
  add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -offset 1.0
} else {
  # M8 over the macro band
  # The band's M8 straps stand at BAND_STRAP_PITCH from the first pair that
  # clears the band's foot, and the rows below keep the core's straps. They
  # reach M5 through the M7 straps and the M6 straps' crossings, so that they
  # add no M6 pad over the SRAMs.
  set block       [ord::get_db_block]
  set dbu         [$block getDefUnits]
  set core_ly     [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set core_uy     [expr {double([[$block getCoreArea] yMax]) / $dbu}]
  set band_bottom $core_uy
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_bottom [expr {min($band_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
    }
  }
  set band_pitch [expr {double($::env(BAND_STRAP_PITCH))}]
  set band_width $::env(BAND_STRAP_WIDTH)
  set below      [expr {int(ceil(($band_bottom - $core_ly - 1.0) / $strap_pitch))}]
  set band_start [expr {1.0 + $below * $strap_pitch}]
  set band_count [expr {int(floor(($core_uy - $core_ly - $band_start - $band_pitch / 2.0 - $band_width) / $band_pitch)) + 1}]
  add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -offset 1.0 -number_of_straps $below
  add_pdn_stripe -grid core -layer M8 -width $band_width -pitch $band_pitch -offset $band_start \
    -number_of_straps $band_count
  puts [format "pdn: %d M8 pairs at %.1f um below the band, %d at %.1f um from %.2f um" \
    $below $strap_pitch $band_count $band_pitch [expr {$core_ly + $band_start}]]
}
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset 1.0

# M6 and M8 run the same way, so M8 is joined to the M5 straps by stacks
# through M6 and M7. Their cuts are spread to the 0.078 um pitch that the
# deck's V6 and V7 spacing needs, and V8 to 0.114 um. A stack as tall as
# the M8 strap gives its M6 pad a height above the deck's 0.64 um limit
# (M6.W.2) and ends its V7 column past the M7 pad (V7.M7.EN.1). Eight rows
# keep the M6 and M7 pads at 0.60 um and each V7 inside the M7 pad.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs bring VDD and VSS on horizontal M4 rails. The core grid's M5
# straps cross them, and only the vias are added here.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo $::env(MACRO_ROWS_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
