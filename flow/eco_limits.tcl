# rv40_recon limit ECO on the routed database

# Load the filled, routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Extract with the kit's nominal rules, as sign-off does
# Sign-off adds 12% of capacitance at the slow corner, which the flow's extraction does not, so pins
# are repaired here against limits less a margin of 15%. The routed repair calls its design repair
# only where a limit is broken outright, so it leaves pins between 88% and 100% of their limit.
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
source $::env(PROJECT_DIR)/flow/kit_cuts.tcl
source $::env(PROJECT_DIR)/flow/channel_cells.tcl
use_kit_cut_resistances
extract_parasitics -for_timing -ext_model_file $kit_rules
set eco_cap_margin 15
set eco_slew_margin 15

# Record each cell's master and place
proc eco_cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Report the worst capacitance and slew against their limits
proc eco_report_limits {label} {
  set cap [expr {1.0 - [sta::max_capacitance_check_slack] / [sta::max_capacitance_check_limit]}]
  set slew [expr {1.0 - [sta::max_slew_check_slack] / [sta::max_slew_check_limit]}]
  puts [format "eco: %s, worst capacitance %.1f%% and worst slew %.1f%% of their limits" $label \
    [expr {100.0 * $cap}] [expr {100.0 * $slew}]]
}
eco_report_limits "before"
foreach corner $::env(CORNERS) {
  puts [format "eco: before, %s setup wns %.3f ns, hold wns %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Legalise the new and resized cells alone, then route every net on a cell that changed or moved
proc eco_place_and_route {block before label} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr changed
      puts "eco: $label, cell $name [[$inst getMaster] getName] added"
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
      puts "eco: $label, cell $name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName]"
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: $label, $changed cells new or resized"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  # The routed repairs before this stage and this round's cells can stand in the east column's gaps with a net across a
  # strip; they move out here, and their nets are routed again with the rest
  ::clear_channels "eco $label" 1
  check_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      dict set touched [$net getName] $net
    }
  }
  puts "eco: $label, [dict size $touched] nets routed again"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0 \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt

  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0 \
      -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    incr antenna_rounds
  }
}

# Remove the fill, hold the port registers at the registers' mean arrival, then repair the limits with the margins
remove_fillers
set before [eco_cell_states $block]
global_route -start_incremental
source $::env(PROJECT_DIR)/flow/port_clocks.tcl
source $::env(PROJECT_DIR)/flow/dangling_cells.tcl
# Port registers held at release 1.1's arrivals at the slow corner, measured as sign-off measures them
# (flow/port_clocks.tcl): a group that leads by more than the 0.1 ns that the comparison with release 1.1 allows gets
# leaf buffers. A leaf buffer adds 0.13 to 0.16 ns at slow and about two thirds of that at typical, so a group within
# the tolerance is left as it is, since a buffer would take it past the tolerance on the other side
hold_port_registers_as_signoff $::env(PROJECT_DIR)/tests/cases/clock_tree_release_1_1.log 1.05 0.1
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
remove_dangling_cells "limits"
eco_place_and_route $block $before "limits"

# Repair hold on the new wires, because a larger driver into an SRAM's pin can take away the delay that held it
extract_parasitics -for_timing -ext_model_file $kit_rules
foreach corner $::env(CORNERS) {
  puts [format "eco: limits, %s setup wns %.3f ns, hold wns %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set before [eco_cell_states $block]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only -skip_size_down
remove_dangling_cells "hold"
eco_place_and_route $block $before "hold"

# Repair setup on the extraction as sign-off reads it: the kit's nominal rules with 12% more capacitance at the slow
# corner and 12% less at the fast one, each corner reading its own scaled copy. On a weak cell that drives a long wire
# the 12% grows the slew along the path, so the nominal extraction of the routed repair can read several tenths of a
# nanosecond more slack than sign-off; the margin covers the reroute of the repaired nets.
proc eco_signoff_extract {rules} {
  extract_parasitics -ext_model_file $rules
  set nominal $::env(OBJECTS_DIR)/eco_limits_nominal.spef
  write_spef $nominal
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set source [open $nominal]
    set scaled $::env(OBJECTS_DIR)/eco_limits_$corner.spef
    set target [open $scaled w]
    while {[gets $source line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        puts $target "*C_UNIT $scale PF"
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    read_spef -corner $corner $scaled
  }
}
eco_signoff_extract $kit_rules
foreach corner $::env(CORNERS) {
  puts [format "eco: as sign-off extracts, %s setup wns %.3f ns, hold wns %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set before [eco_cell_states $block]
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only -skip_size_down
remove_dangling_cells "setup"
eco_place_and_route $block $before "setup"
eco_signoff_extract $kit_rules
foreach corner $::env(CORNERS) {
  puts [format "eco: setup, as sign-off extracts, %s setup wns %.3f ns, hold wns %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Fill again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# Report the result on fresh parasitics
extract_parasitics -for_timing -ext_model_file $kit_rules
foreach corner $::env(CORNERS) {
  puts [format "eco: %s setup wns %.3f ns, hold wns %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
eco_report_limits "after"
report_check_types -max_capacitance -max_slew -max_fanout -violators
report_checks -path_delay min -sort_by_slack -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
