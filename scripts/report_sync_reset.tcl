# rv40_recon removal and recovery at the core reset synchronizer's two stages, one mode and corner a session
#
# Environment: DEF, SPEF_DIR (the sign-off command's parasitics folder), SDC_DIR, PLATFORM_DIR, SRAM_DIR; with MODE and
# CORNER unset it runs every mode and corner in sessions of its own and prints one line each.

set corners {slow slow_1p08V_125C slow_1p08V_125C typical typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C}
if {![info exists ::env(MODE)]} {
  set failed 0
  foreach mode {func shift} {
    foreach {corner cells memories} $corners {
      if {[catch {exec env MODE=$mode CORNER=$corner [info nameofexecutable] -exit [info script] 2>@1} output]} {
        puts $output
        set failed 1
      }
      foreach line [split $output \n] { if {[string match "sync reset:*" $line]} { puts $line } }
    }
  }
  puts "sync reset: [expr {$failed ? {FAIL} : {done}}]"
  exit $failed
}
set index [lsearch -exact $corners $::env(CORNER)]
set cells [lindex $corners [expr {$index + 1}]]
set memories [lindex $corners [expr {$index + 2}]]
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$memory.lef
  read_liberty $::env(SRAM_DIR)/lib/${memory}_$memories.lib
}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/rv40_recon_$::env(MODE).sdc
read_spef $::env(SPEF_DIR)/$cells.spef
set_propagated_clock [all_clocks]
set pins [get_pins {u_core_reset.first_stage*/RESET_B u_core_reset.second_stage*/RESET_B}]
if {[llength $pins] != 2} { puts "sync reset: [llength $pins] reset pins found, not 2"; exit 1 }
set removal 1e9
set recovery 1e9
foreach pin $pins {
  foreach path [find_timing_paths -to $pin -path_delay min] { set removal [expr {min($removal, [get_property $path slack])}] }
  foreach path [find_timing_paths -to $pin -path_delay max] { set recovery [expr {min($recovery, [get_property $path slack])}] }
}
# In the functional mode the reset has no hold check (its release passes the synchronizer), so removal is timed in
# scan shift only, where test_mode bypasses the synchronizer; recovery is timed in both
if {$recovery > 1e8 || ($removal > 1e8 && $::env(MODE) eq "shift")} {
  puts "sync reset: $::env(MODE) $::env(CORNER): no [expr {$recovery > 1e8 ? {recovery} : {removal}}] path"
  exit 1
}
set removal_text [expr {$removal > 1e8 ? "not timed" : [format "%.3f ns" $removal]}]
puts [format "sync reset: %s %s removal %s, recovery %.3f ns" $::env(MODE) $::env(CORNER) $removal_text $recovery]
