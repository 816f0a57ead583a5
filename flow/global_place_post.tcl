# rv40_recon steps after global placement

# Release the port registers for legalization and sizing
foreach inst $::port_registers {
  $inst setPlacementStatus PLACED
}

# Split the clock gates whose registers lie far apart
source $::env(PROJECT_DIR)/flow/clock_gate_split.tcl

# Stitch the scan chains, then build the enable and reset trees
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/enable_trees.tcl
