# rv40_recon steps after global placement

# Release the port registers and the strips' registers for legalization and sizing
foreach inst [concat $::port_registers $::macro_registers] {
  $inst setPlacementStatus PLACED
}

# Take the APB region away, so that legalization and the clock tree can use its rows
lassign $::apb_region apb_region apb_group
foreach inst [$apb_group getInsts] { $apb_group removeInst $inst }
odb::dbGroup_destroy $apb_group
odb::dbRegion_destroy $apb_region
puts "apb region: taken away after global placement"

# Open the east column's channels to legalization, and put each tie cell that feeds a strip's pin beside that pin
source $::env(PROJECT_DIR)/flow/channel_ties.tcl

# Split the clock gates whose registers lie far apart
source $::env(PROJECT_DIR)/flow/clock_gate_split.tcl

# Stitch the scan chains, then build the enable and reset trees
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/enable_trees.tcl

# Keep out of the east column's gaps every cell with a net across a strip
source $::env(PROJECT_DIR)/flow/channel_cells.tcl
::clear_channels "global placement" 0
