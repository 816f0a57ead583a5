# rv40_recon second repair on the global routes

# Repair again on the final global routes
# The first round runs on routes that still change under it, and it is taken back where the full timing ends
# worse, which left long deblocking nets with slew over the limit.
estimate_parasitics -global_routing
puts [format "grt: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns before the second repair" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
puts [format "grt: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns after the second repair" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $::env(PROJECT_DIR)/flow/stage_summary.tcl
