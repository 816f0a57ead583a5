# rv40_recon after detailed placement: no cell with a net across a strip in the east column's gaps
#
# The cells that leave the gaps move after the placement repair (flow/place_repair.tcl), up to 300 um, so setup is
# repaired again on the legal placement, with the same margin, and the gaps are cleared once more.

source $::env(PROJECT_DIR)/flow/channel_cells.tcl
::clear_channels "detailed placement" 1
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.05
detailed_placement
::clear_channels "detailed placement, after its repair" 1
estimate_parasitics -placement
puts [format "place: setup wns %.3f ns, tns %.2f ns after the repair on the legal placement" [sta::worst_slack -max] \
  [sta::total_negative_slack -max]]
