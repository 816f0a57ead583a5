# rv40_recon ECO revision on the routed base database

# Load the routed base and the ECO budgets
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

# Extract with the kit's cut resistances, as the base's routed stages do
source $::env(PROJECT_DIR)/flow/kit_cuts.tcl
source $::env(PROJECT_DIR)/flow/channel_cells.tcl
use_kit_cut_resistances

# The ECO routes a few dozen nets into a routed block, which needs a smaller reserve on the lower layers than the full
# route's 65%; the incremental global route reports its overflow against the adjusted capacity with free tracks left.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Report the worst setup slack of each moved or tightened interface
proc eco_worst_slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}
proc eco_report {label} {
  foreach {name pattern} {reference ref_* pixels pix_*} {
    set inputs [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    puts [format "eco: %s, %s input slack %.3f ns, output slack %.3f ns" $label $name \
      [eco_worst_slack -from $inputs] [eco_worst_slack -to $outputs]]
  }
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s, %s setup wns %.3f ns, hold wns %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  set cap [expr {1.0 - [sta::max_capacitance_check_slack] / [sta::max_capacitance_check_limit]}]
  set slew [expr {1.0 - [sta::max_slew_check_slack] / [sta::max_slew_check_limit]}]
  puts [format "eco: %s, worst capacitance %.1f%% and worst slew %.1f%% of their limits" $label \
    [expr {100.0 * $cap}] [expr {100.0 * $slew}]]
}

# Extract as sign-off does
# The kit's rules are nominal, and sign-off takes 12% more capacitance at the slow corner and 12% less at the
# fast one, so each corner reads its own scaled copy of the extraction.
proc eco_extract {rules} {
  extract_parasitics -ext_model_file $rules
  set nominal $::env(OBJECTS_DIR)/eco_nominal.spef
  write_spef $nominal
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set source [open $nominal]
    set scaled $::env(OBJECTS_DIR)/eco_$corner.spef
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
eco_extract $kit_rules
eco_report "base pins"

# Record each cell's master and place
proc eco_cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
set base_cells [eco_cell_states $block]
set base_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} { incr base_count }
}

# Hold the clock network and every placed cell as they stand
# The tree is frozen, so its nets are kept out of the repairs. Every cell of the base is held too, so that
# the repairs can only add buffers: a cell sized up in place overlaps its neighbours and has to move.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  incr clock_nets
}
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
puts "eco: $clock_nets clock nets and [llength $held] cells held"

# Move the reference pins to the east third of the north edge
# Each pin keeps its layer, size and order, and moves by the multiple of the Metal2 track pitch nearest to
# two thirds of the die's width.
remove_fillers
global_route -start_incremental
set die_width [[$block getDieArea] dx]
set pitch [expr {round(0.48 * $dbu)}]
set shift [expr {round(2.0 * $die_width / 3.0 / $pitch) * $pitch}]
set moved_pins 0
set pin_nets {}
foreach bterm [$block getBTerms] {
  if {![string match ref_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x0 [expr {[$box xMin] + $shift}]
      set x1 [expr {[$box xMax] + $shift}]
      set y0 [$box yMin]
      set y1 [$box yMax]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    }
  }
  set net [$bterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend pin_nets $net
  incr moved_pins
}
puts [format "eco: %d reference pins moved east by %.2f um" $moved_pins [expr {double($shift) / $dbu}]]

# Buffer each moved output at its driver
# The held driver beside the old pin cannot grow, and the repairs left its 1.8 mm net over the capacitance limit.
foreach net $pin_nets {
  set bterm [lindex [$net getBTerms] 0]
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [get_cells [[$iterm getInst] getName]]
    lassign [[$iterm getInst] getLocation] x y
    unset_dont_touch $driver
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_output -net_name eco_output
    set_dont_touch $driver
    puts "eco: [$bterm getName] buffered at its driver [[$iterm getInst] getName]"
  }
}
estimate_parasitics -placement
eco_report "new pins, placement estimate"

# Buffer the long pin nets and repair hold
# Only buffers can be added while the cells are held. Setup is left to a second round on extracted wires,
# because a repair on the estimates of the new nets reworks thousands of cells whose extracted timing is met.
# The placed cells are locked through the repairs as well, because a hold buffer otherwise shifts its neighbours by a
# site to make room: in release 1.2 that moved six pixel-port cells, and no base cell may move
proc eco_lock_placed {block base} {
  foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
eco_lock_placed $block $base_cells
# The repairs keep 5% in hand, not the base's 15%: this extraction reads more resistance than the base flow's, so
# with 15% the repair took in base nets that sign-off passes, and their reroute led one 3.9 mm round the east column,
# where no later buffer could mend its slew
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only -skip_size_down -skip_cell_moves

# Legalise the new and resized cells alone, then route every net on a cell that changed or moved
proc eco_place_and_route {block before nets} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    } elseif {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] &&
              [$inst getPlacementStatus] eq "LOCKED"} {
      # A resized cell is placed again
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  # A new cell can stand in a gap of the east column with a net across a strip; the base cells are locked here, so
  # only new cells move out, to the column's west side
  ::clear_channels "eco revision" 1
  check_placement

  set touched [dict create]
  foreach net $nets { dict set touched [$net getName] $net }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0 \
    -output_drc $::env(REPORTS_DIR)/5_5_eco_revision_drc.rpt

  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0 \
      -output_drc $::env(REPORTS_DIR)/5_5_eco_revision_drc.rpt
    incr antenna_rounds
  }

  # Release the locks only after the antenna repair, whose diodes otherwise push base cells aside
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
eco_place_and_route $block $base_cells $pin_nets
eco_extract $kit_rules
eco_report "first round"

# Repair the limits on the extracted pin nets, and buffer the interfaces that keep less than 0.1 ns
# The first round saw the moved pins' nets only as placement estimates, which read a 1.8 mm net far lighter
# than its wires. The sign-off reads setup within a few picoseconds of this extraction, so the margin covers
# the router's next detours. Only new buffers are allowed, which leaves every placed cell where it is.
set round_cells [eco_cell_states $block]
global_route -start_incremental
eco_lock_placed $block $base_cells
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.1 -sequence buffer -skip_last_gasp -skip_cell_moves
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only -skip_size_down -skip_cell_moves
eco_place_and_route $block $round_cells {}

# Repair what the last routes broke, on a fresh extraction, for at most three rounds
# A rerouted net can detour round the east column (3 mm for 0.5 mm in release 1.2), which only the routed wires show.
for {set round 1} {$round <= 3} {incr round} {
  eco_extract $kit_rules
  set slew_slack [sta::max_slew_check_slack]
  set cap_slack [sta::max_capacitance_check_slack]
  if {$slew_slack >= 0 && $cap_slack >= 0} break
  puts [format "eco: limit round %d, worst slew slack %.3f ns, worst capacitance slack %.4f pF" $round $slew_slack $cap_slack]
  set round_cells [eco_cell_states $block]
  global_route -start_incremental
  eco_lock_placed $block $base_cells
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only -skip_size_down -skip_cell_moves
  eco_place_and_route $block $round_cells {}
}

# Count what the ECO added, resized and moved
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} { lappend resized "$name $master -> [[$inst getMaster] getName]" }
  if {[list $x $y] ne [$inst getLocation]} { lappend moved $name }
}
foreach line $resized { puts "eco: resized $line" }
foreach name $moved { puts "eco: moved $name" }
puts [format "eco: %d cells added, %d resized, %d moved, of %d in the base (%.2f%% added or moved)" \
  [llength $added] [llength $resized] [llength $moved] $base_count \
  [expr {100.0 * ([llength $added] + [llength $moved]) / $base_count}]]

# Release the held cells
foreach inst $held { $inst setDoNotTouch 0 }

# Fill, connect the supplies and write the ECO database with its constraints
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Report the result on fresh parasitics
eco_extract $kit_rules
eco_report "after"
