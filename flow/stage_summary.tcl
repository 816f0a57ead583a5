# rv40_recon stage summary

# Print slack at each corner and the cell count
set summary_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr summary_cells }
}
foreach summary_corner $::env(CORNERS) {
  puts [format "summary: %s setup wns %.3f ns, hold wns %.3f ns" $summary_corner \
    [sta::worst_slack -max -corner $summary_corner] [sta::worst_slack -min -corner $summary_corner]]
}
puts [format "summary: setup tns %.2f ns, hold tns %.2f ns, %d cells without fill" \
  [sta::total_negative_slack -max] [sta::total_negative_slack -min] $summary_cells]

# Count what is left over the electrical limits, the kit's fanout of 8 on clock nets too
puts [format "summary: %d slew, %d capacitance and %d fanout violations left, fanout limit %.0f" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
  [sta::max_fanout_check_limit]]
