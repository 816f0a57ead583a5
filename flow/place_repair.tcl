# rv40_recon setup repair after placement

# Repair setup before legalizing
# Ideal clocks still stand, so hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.05 -verbose
estimate_parasitics -placement
puts [format "place: setup wns %.3f ns, tns %.2f ns after repair" [sta::worst_slack -max] [sta::total_negative_slack -max]]
