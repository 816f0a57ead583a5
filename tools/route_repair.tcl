# rv40_recon repair on extracted routes

# Repair setup, hold and limits on extracted wires, then route and extract again
# Sign-off extracts with the kit's nominal rules and adds 12% of capacitance at the slow corner, so the repair
# extracts with the same rules and keeps that share of the worst path's wire delay in hand.
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The cuts take the technology LEF's resistances, as sign-off's extraction does, not the platform's tenth of them
source $::env(PROJECT_DIR)/flow/kit_cuts.tcl
use_kit_cut_resistances
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args {-slew_margin 20 -cap_margin 20} -extract_args [list -ext_model_file $kit_rules]
puts [format "route: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns after repair on extracted wires" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
