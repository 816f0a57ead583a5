# rv40_recon clock trunk and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell sg13g2_buf_16
set trunk_step 500.0

# Find the core clock port and the die centre
set core_port [lindex [get_property [get_clocks core_clk] sources] 0]
set core_bterm [$block findBTerm [get_full_name $core_port]]
set port_box [[lindex [$core_bterm getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Collect the macro outlines with their halo
set halo 10.0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list $inst [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# Route the trunk around the strips between the port and the centre
# A strip blocks Metal1 to Metal4 and Metal5 runs east to west, so the trunk climbs in the end channel
# east of the strips that lie across its straight line.
set blocking {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  if {$x0 < $centre_x && $x1 > $centre_x && $y1 > $port_y && $y0 < $centre_y} { lappend blocking $macro }
}
set waypoints [list [list $port_x $port_y]]
if {[llength $blocking] > 0} {
  set strip_east 0.0
  set strip_south 1e9
  foreach macro $blocking {
    lassign $macro inst x0 y0 x1 y1
    set strip_east [expr {max($strip_east, $x1)}]
    set strip_south [expr {min($strip_south, $y0)}]
  }
  set next_west 1e9
  foreach macro $macros {
    lassign $macro inst x0 y0 x1 y1
    if {$x0 >= $strip_east && $y1 > $port_y && $y0 < $centre_y} { set next_west [expr {min($next_west, $x0)}] }
  }
  set channel_x [expr {($strip_east + $next_west) / 2.0}]
  set low_y [expr {($core_y0 + $strip_south) / 2.0}]
  lappend waypoints [list $port_x $low_y] [list $channel_x $low_y] [list $channel_x $centre_y]
}
lappend waypoints [list $centre_x $centre_y]

# Space the trunk buffers evenly along the way
set points {}
set travelled 0.0
set next_stop [expr {$trunk_step / 4.0}]
for {set i 1} {$i < [llength $waypoints]} {incr i} {
  lassign [lindex $waypoints [expr {$i - 1}]] x0 y0
  lassign [lindex $waypoints $i] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  while {$next_stop < $travelled + $length} {
    set share [expr {($next_stop - $travelled) / $length}]
    lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set next_stop [expr {$next_stop + $trunk_step}]
  }
  set travelled [expr {$travelled + $length}]
}
puts [format "clock: trunk of %.0f um from (%.1f, %.1f) to (%.1f, %.1f), %d buffers" \
  $travelled $port_x $port_y $centre_x $centre_y [expr {[llength $points] + 1}]]

# Buffer the trunk, each buffer driving the rest of the clock net
set trunk_net [$core_bterm getNet]
set trunk_insts {}
foreach point $points {
  set buffer [insert_buffer -buffer_cell $trunk_cell -net [get_nets [$trunk_net getName]] -location $point \
    -buffer_name clock_trunk -net_name clock_trunk]
  lappend trunk_insts $buffer
  set trunk_net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
}

# Split the sinks at the centre
# The SRAM clock pins get a tap of their own beside the register tap, and their shallower tree clocks
# them ahead of the registers, which helps the read paths and the hold checks into the SRAMs.
set sram_pins {}
set core_pins {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $name } else { lappend core_pins $name }
}
set core_tap [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $core_pins] \
  -location [list $centre_x $centre_y] -buffer_name clock_core_tap -net_name clock_core]
set sram_tap [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $sram_pins] \
  -location [list [expr {$centre_x + 10.0}] $centre_y] -buffer_name clock_sram_tap -net_name clock_sram]
lappend trunk_insts $core_tap $sram_tap
puts "clock: [llength $core_pins] register and gate pins on [get_full_name $core_tap], [llength $sram_pins] SRAM pins on [get_full_name $sram_tap]"

# Keep the trunk as built
# The tree builder leaves nets under dont_touch alone, so it builds its trees under the two taps.
foreach buffer $trunk_insts {
  set inst [$block findInst [get_full_name $buffer]]
  set_dont_touch $buffer
  set_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
}

# Build the APB clock's tree on its own, ahead of the core clock's, and keep it
# Its 133 sinks stand in the APB region beside the pin. Built with the core clock's settings, the tree took 3 to 4
# levels and 0.39 to 0.59 ns at the slow corner from one placement to the next, against 0.35 ns in release 1.1, whose
# arrivals the chip balances to; three levels of buffers took 0.46 ns. Here it is built of inverters, each stage about
# 0.08 ns at slow against 0.12 to 0.15 ns for a buffer, as release 1.2's four inverter levels were (0.367 ns), in
# clusters of 8 no wider than 60 um.
set apb_port [lindex [get_property [get_clocks apb_clk] sources] 0]
set apb_net [[$block findBTerm [get_full_name $apb_port]] getNet]
clock_tree_synthesis -clk_nets [list [$apb_net getName]] -buf_list {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 200
set apb_nets [list $apb_net]
set apb_buffers 0
for {set index 0} {$index < [llength $apb_nets]} {incr index} {
  set net [lindex $apb_nets $index]
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set_dont_touch [get_cells [$inst getName]]
    lappend apb_nets [$output getNet]
    incr apb_buffers
  }
}
puts "clock: APB tree of $apb_buffers buffers and inverters kept, [llength $apb_nets] nets"
