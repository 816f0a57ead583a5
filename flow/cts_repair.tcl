# rv40_recon timing repair after the clock tree

# Read the constraints again on the built tree
# The port budgets then count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts [format "cts: setup wns %.3f ns, hold wns %.3f ns after repair" [sta::worst_slack -max] [sta::worst_slack -min]]
