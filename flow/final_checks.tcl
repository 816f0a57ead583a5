# rv40_recon final stage: the summary, then a stop on any cell whose outputs drive nothing, on a spare group that a
# repair touched and on a cell with a net across a strip in the east column

source $::env(PROJECT_DIR)/flow/stage_summary.tcl
source $::env(PROJECT_DIR)/flow/dangling_cells.tcl
check_dangling_cells "final"

# Every spare group whole, fixed, in place and tied, and no cell with a net across a strip in the east column's gaps
source $::env(PROJECT_DIR)/flow/spare_check.tcl
::check_spare_cells "final" $::env(RESULTS_DIR)/spare_plan.txt
source $::env(PROJECT_DIR)/flow/channel_cells.tcl
::check_channels "final"
