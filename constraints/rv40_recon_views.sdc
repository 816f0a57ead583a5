# rv40_recon timing views

# Time the built clock tree
set clock_tree_built 1

# Read the functional constraints without the input driver
# A timing model would count the driving cell of the clock port into every arc, and the chip adds its own driver
# again, so set_driving_cell does nothing while the functional file is read. A revision with constraints of its
# own names its functional file in FUNC_SDC.
set views_func_sdc [file join [file dirname [info script]] rv40_recon_func.sdc]
if {[info exists ::env(FUNC_SDC)]} {
  set views_func_sdc $::env(FUNC_SDC)
}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source $views_func_sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# Propagate both clocks
set_propagated_clock [all_clocks]
