# rv40_recon final stage: the summary, then a stop on any cell whose outputs drive nothing

source $::env(PROJECT_DIR)/flow/stage_summary.tcl
source $::env(PROJECT_DIR)/flow/dangling_cells.tcl
check_dangling_cells "final"
