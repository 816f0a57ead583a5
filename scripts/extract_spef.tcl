# rv40_recon parasitics of a routed DEF as the sign-off command extracts them
#
# One extraction with the kit's OpenRCX rules (model 0) and the technology LEF's cut resistances (flow/kit_cuts.tcl), written as one SPEF that serves
# every corner, as the sign-off command's parasitics step does (read from its run folder). Environment: DEF, SPEF,
# PLATFORM_DIR, SRAM_DIR, PDK_ROOT.

foreach variable {DEF SPEF PLATFORM_DIR SRAM_DIR PDK_ROOT} {
  if {![info exists ::env($variable)]} { puts "extract: $variable is not set"; exit 1 }
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$memory.lef
}
read_def $::env(DEF)
set ::env(TECH_LEF) $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
source [file join [file dirname [info script]] .. flow kit_cuts.tcl]
use_kit_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
