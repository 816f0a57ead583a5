# rv40_recon second repair on the global routes

# Repair again on the final global routes
# The first round runs on routes that still change under it, and it is taken back where the full timing ends
# worse, which left long deblocking nets with slew over the limit.
estimate_parasitics -global_routing
puts [format "grt: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns before the second repair" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
# Slew keeps 40% in hand here. The router leads some nets round the east column, 3 mm for 0.5 mm, and sign-off's
# extraction of such a net, with more via segments, gave 2.85 ns of slew where the flow's gave 1.78 ns (limit 2.507).
# Buffered here, before detailed routing, the net is routed in pieces; repaired after routing, each reroute could
# detour again.
repair_design -slew_margin 40 -cap_margin 20 -verbose
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
puts [format "grt: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns after the second repair" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Release the input port nets that the clock-tree stage held: the repairs that removed a port buffer are done, and
# the antenna repair after detailed routing must be free to put a diode on a port's wire (pix_tready's, 1.8 mm round
# the pixel pins, broke the Metal5 rule while it was held)
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
release_port_buffers

source $::env(PROJECT_DIR)/flow/stage_summary.tcl
