# rv40_recon steps before global placement: the pins at release 1.2's positions, the east column's channels, then the
# port registers and the strips' registers fixed beside their pins, and the APB registers' region, then the spare
# cell groups fixed before global placement

source $::env(PROJECT_DIR)/flow/pin_positions.tcl
source $::env(PROJECT_DIR)/flow/channels.tcl
source $::env(PROJECT_DIR)/flow/port_registers.tcl
source $::env(PROJECT_DIR)/flow/macro_registers.tcl
source $::env(PROJECT_DIR)/flow/apb_region.tcl
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
