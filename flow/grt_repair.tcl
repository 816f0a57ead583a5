# rv40_recon second repair on the global routes

# Repair again on the final global routes
# The first round runs on routes that still change under it, and it is taken back where the full timing ends
# worse, which left long deblocking nets with slew over the limit.
estimate_parasitics -global_routing
puts [format "grt: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns before the second repair" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
# Release 1.2 kept 40% of the slew limit in hand here, for nets that the router led 3 mm round the east column. On
# release 1.3's floorplan no net detours so, and the stock margins leave every pin within 52% of its slew limit at
# sign-off (run record release_1_3).
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
source $::env(PROJECT_DIR)/flow/channel_cells.tcl
::clear_channels "global route" 1
source $::env(PROJECT_DIR)/flow/spare_check.tcl
::check_spare_cells "global route" $::env(RESULTS_DIR)/spare_plan.txt
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
puts [format "grt: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns after the second repair" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $::env(PROJECT_DIR)/flow/stage_summary.tcl
