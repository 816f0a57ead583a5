# rv40_recon trial metal-only change on a copy of the routed ECO revision
#
# The start of the metal-only ECO flow (specification, spare cells). A change made once the base layers are fixed can
# only join cells that already stand in the layout: here one spare buf_4 goes into one net of non-critical logic,
# function unchanged, and only wires are added or changed, by incremental global and detailed routing with every cell
# where it stands (no cell is added, removed, resized or moved, fill included; no antenna diode is added). The result
# is written as 6_1_fill.odb of its own flow folder, whose final report and GDS the stock steps then make; the sign-off
# command's frozen check (base_layers, pins, pin order, outline) against the ECO revision's final layout judges it.
#
# The net is chosen by rule, so that the stage repeats on a new layout: among the nets driven by a core standard cell
# (no clock, scan, reset or tie net, no spare cell) with one to three loads, every load at least 2 ns of setup slack
# and 0.3 ns of hold slack at the slow corner, the one whose driver stands nearest to a spare group's buf_4 takes that
# buffer.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
source $::env(PROJECT_DIR)/flow/kit_cuts.tcl
use_kit_cut_resistances
extract_parasitics -for_timing -ext_model_file $kit_rules

# Every cell and its place, to show that none changes
proc trial_cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [trial_cell_states $block]

# Spare buffers and their centres
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_buf$} [$inst getName]]} { lappend buffers $inst }
}
if {![llength $buffers]} { utl::error FLW 985 "trial: no spare buf_4 in the layout" }

# Candidate nets
proc slow_slack {pin kind} {
  set value [get_property [get_pins $pin] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $value]} { return 1e9 }
  return $value
}
set best ""
set best_distance 1e18
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
  if {[regexp {^(spare_|scan_|clock|clk|core_reset_tree|apb_reset_tree|scan_enable_tree)} [$net getName]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] < 1 || [llength $loads] > 3} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || [string match sg13g2_tie* $master] || [[$inst getMaster] isBlock]} continue
  set fit 1
  foreach load $loads {
    set cell [$load getInst]
    if {[[$cell getMaster] isBlock] || [string match spare_* [$cell getName]] || \
        [[$load getMTerm] getName] in {CLK SCD SCE RESET_B GATE}} { set fit 0; break }
  }
  if {!$fit} continue
  lassign [$inst getLocation] x y
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance >= $best_distance || $distance > 60 * $dbu} continue
    set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
    if {[slow_slack $pin_name max] < 2.0 || [slow_slack $pin_name min] < 0.3} continue
    set ok 1
    foreach load $loads {
      set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      if {[slow_slack $load_name max] < 2.0 || [slow_slack $load_name min] < 0.3} { set ok 0; break }
    }
    if {!$ok} continue
    set best [list $net $driver $loads $buffer]
    set best_distance $distance
  }
}
if {$best eq ""} { utl::error FLW 986 "trial: no net of non-critical logic within 60 um of a spare buf_4" }
lassign $best net driver loads buffer
set net_name [$net getName]
set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
set load_names [lmap load $loads { format "%s/%s" [[$load getInst] getName] [[$load getMTerm] getName] }]
set buffer_name [$buffer getName]
puts [format "trial: net %s from %s to %s, spare %s %.1f um from the driver" $net_name $driver_name \
  [join $load_names ", "] $buffer_name [expr {$best_distance / double($dbu)}]]
foreach name [concat [list $driver_name] $load_names] {
  puts [format "trial: before, %s setup slack %.3f ns, hold slack %.3f ns (slow corner)" $name \
    [slow_slack $name max] [slow_slack $name min]]
}
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set tie_net [[$buffer findITerm A] getNet]
puts [format "trial: before, %s %.1f um of wire, %s %.1f um" $net_name [wire_length $net] [$tie_net getName] \
  [wire_length $tie_net]]

# The change: the spare buffer's input leaves its tie for the net, and the net's loads move to the buffer's output
global_route -start_incremental
$buffer setDoNotTouch 0
$tie_net setDoNotTouch 0
set buffered [odb::dbNet_create $block ${net_name}_spare]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $buffered
foreach load $loads {
  $load disconnect
  $load connect $buffered
}
$buffer setDoNotTouch 1
$tie_net setDoNotTouch 1
foreach touched [list $net $buffered $tie_net] {
  if {[$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0 \
  -output_drc $::env(REPORTS_DIR)/6_0_trial_drc.rpt

# No cell may have changed
set after [trial_cell_states $block]
set changed 0
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} { incr changed; puts "trial: cell $name changed" }
}
dict for {name state} $after {
  if {![dict exists $before $name]} { incr changed; puts "trial: cell $name added" }
}
if {$changed} { utl::error FLW 987 "trial: $changed cells added, removed, resized or moved" }
puts "trial: every cell as it was, [dict size $after] cells"
set antennas [check_antennas]
puts "trial: $antennas nets with antenna violations after the change"

# The change's wires and timing
puts [format "trial: after, %s %.1f um of wire, %s %.1f um, %s %.1f um" $net_name [wire_length $net] \
  [$buffered getName] [wire_length $buffered] [$tie_net getName] [wire_length $tie_net]]
extract_parasitics -for_timing -ext_model_file $kit_rules
foreach name [concat [list $driver_name "$buffer_name/A" "$buffer_name/X"] $load_names] {
  puts [format "trial: after, %s setup slack %.3f ns, hold slack %.3f ns (slow corner)" $name \
    [slow_slack $name max] [slow_slack $name min]]
}
foreach corner $::env(CORNERS) {
  puts [format "trial: after, %s setup wns %.3f ns, hold wns %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set stream [open $::env(RESULTS_DIR)/trial_change.txt w]
puts $stream "net $net_name"
puts $stream "driver $driver_name"
puts $stream "loads $load_names"
puts $stream "spare $buffer_name"
puts $stream "new_net [$buffered getName]"
close $stream
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "trial: after, written 6_1_fill.odb"
