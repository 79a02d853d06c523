# ============================================================================
# metal_read.tcl: database of the spliced B1 layout
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(SPLICED_DEF)
write_db $::env(STAGE_DIR)/spliced.odb
