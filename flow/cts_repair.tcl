# rv40_recon timing repair after the clock tree

# Summarize the arrival of the core clock at its sinks
proc ::clock_summary {stage} {
  set sram {}
  set register {}
  set apb {}
  set latest_arrival -1.0
  set latest_pin ""
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    # The spare groups' flip-flops have no clock in the functional mode: their gates' enables are tied low
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest_pin [get_full_name $pin]
    }
    if {[lsearch -exact [get_property $pin clocks] [get_clocks apb_clk]] >= 0} {
      lappend apb $arrival
    } elseif {[string match */A_CLK [get_full_name $pin]]} {
      lappend sram $arrival
    } else {
      lappend register $arrival
    }
  }
  set all [concat $sram $register]
  set mean_register [expr {[tcl::mathop::+ {*}$register] / [llength $register]}]
  set mean_sram [expr {[tcl::mathop::+ {*}$sram] / [llength $sram]}]
  puts [format "clock: %s core_clk insertion %.3f to %.3f ns, skew %.3f ns over %d sinks" $stage \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [llength $all]]
  puts [format "clock: %s registers %.3f to %.3f ns (mean %.3f), SRAMs %.3f to %.3f ns (mean %.3f)" $stage \
    [tcl::mathfunc::min {*}$register] [tcl::mathfunc::max {*}$register] $mean_register \
    [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram] $mean_sram]
  puts [format "clock: %s apb_clk insertion %.3f to %.3f ns over %d sinks" $stage \
    [tcl::mathfunc::min {*}$apb] [tcl::mathfunc::max {*}$apb] [llength $apb]]
  puts [format "clock: %s latest sink %s at %.3f ns" $stage $latest_pin $latest_arrival]
}

# Count the buffers, inverters and delay cells of the scan enable tree
proc ::scan_enable_summary {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm scan_en] getNet]]
  set cells 0
  set levels 0
  set widest 0
  set sinks 0
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd3)_} [[$inst getMaster] getName]] && $output ne "NULL"} {
          incr cells
          lappend next [$output getNet]
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} { incr levels }
    set queue $next
  }
  puts "scan: scan_en tree of $cells buffers and inverters in $levels levels to $sinks pins, fanout at most $widest"
}

# Delay the SRAM tap until the whole tree meets its skew aim
# The SRAM tree is far shallower than the register tree, so buffers go in at its root. Coarse buffers go in until
# the SRAMs lead the latest register by no more than the aim, then fast ones until their mean arrival is the lag
# after the earliest register's. On the routed layout the SRAMs came out about 0.08 ns further ahead of the
# registers than these estimates show, which widened the skew over all sinks past the registers' own spread.
proc ::sram_arrivals {} {
  set sram {}
  set register {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks core_clk]] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {[string match */A_CLK [get_full_name $pin]]} { lappend sram $arrival } else { lappend register $arrival }
  }
  list [tcl::mathfunc::min {*}$sram] [expr {[tcl::mathop::+ {*}$sram] / [llength $sram]}] \
    [tcl::mathfunc::min {*}$register] [tcl::mathfunc::max {*}$register]
}
# Delay the register tap until the registers' mean arrival is release 1.3's
# The chip balances its neighbours' trees to release 1.1's arrivals (within 0.1 ns). Release 1.3's tree had its
# registers' mean arrival at 2.441 ns in this stage's estimate and signed off within 0.069 ns of release 1.1 at every
# corner. Release 1.4's first tree with the spare groups' gates among the sinks came out with its registers from 2.239
# to 2.450 ns here and 0.21 to 0.30 ns before release 1.1's port-register arrivals at sign-off's slow corner. Buffers
# at the register tap's input delay every register alike, until the mean is within half a buffer of 1.3's.
proc ::register_mean {} {
  set register {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks core_clk]] < 0} continue
    if {[string match */A_CLK [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    lappend register $arrival
  }
  expr {[tcl::mathop::+ {*}$register] / [llength $register]}
}
proc ::delay_register_tap {target} {
  set block [ord::get_db_block]
  set tap ""
  foreach inst [$block getInsts] {
    if {[string match clock_core_tap* [$inst getName]]} { set tap $inst }
  }
  if {$tap eq ""} { utl::error FLW 946 "clock: no register tap" }
  lassign [$tap getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set before [register_mean]
  while {$added < 4 && [register_mean] < $target - 0.04} {
    unset_dont_touch [get_cells [$tap getName]]
    set input [[$tap findITerm A] getNet]
    unset_dont_touch [get_nets [$input getName]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$tap getName]/A] \
      -location [list [expr {$x / double($dbu) - 12.0 * ($added + 1)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_core_delay -net_name clock_core_delay]
    set_dont_touch $buffer
    set_dont_touch [get_cells [$tap getName]]
    set_dont_touch [get_nets [$input getName]]
    set_dont_touch [get_nets [[[[$block findInst [get_full_name $buffer]] findITerm X] getNet] getName]]
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock: %d buffers at the register tap, registers' mean %.3f ns before and %.3f ns after, release 1.3 %.3f ns" \
    $added $before [register_mean] $target]
}

proc ::delay_sram_tap {aim lag} {
  set block [ord::get_db_block]
  set tap ""
  foreach inst [$block getInsts] {
    if {[string match clock_sram_tap* [$inst getName]]} { set tap $inst }
  }
  lassign [$tap getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach {cell step} {sg13g2_buf_4 coarse sg13g2_buf_16 fine} {
    while {$added < 8} {
      lassign [sram_arrivals] sram_min sram_mean register_min register_max
      if {$step eq "coarse" && $register_max - $sram_min <= $aim} break
      if {$step eq "fine" && $sram_mean - $register_min >= $lag} break
      set net [[$tap findITerm X] getNet]
      unset_dont_touch [get_cells [$tap getName]]
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4.0 * $added}]] \
        -buffer_name clock_sram_delay -net_name clock_sram_delay]
      set_dont_touch $buffer
      set_dont_touch [get_cells [$tap getName]]
      estimate_parasitics -placement
      incr added
    }
  }
  lassign [sram_arrivals] sram_min sram_mean register_min register_max
  puts [format "clock: %d buffers at the SRAM tap, SRAMs from %.3f ns (mean %.3f), registers from %.3f to %.3f ns" \
    $added $sram_min $sram_mean $register_min $register_max]
}

# Give the sinks across an SRAM strip leaf buffers of their own
# A leaf cluster can take in registers on both sides of a strip, and its wire then runs round the strip's end
# with a slow edge. The sinks above and below the leaf each get a buffer on their own side, fed from the leaf's
# driver net, so that they stay on the level of their neighbours, where that brings them earlier.
# Latest clock arrival over a list of pin names
proc ::group_latest {pins} {
  set latest 0.0
  foreach pin [get_pins $pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc ::split_leaves_across_strips {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend strips [$inst getBBox] }
  }
  set split 0
  set buffers 0
  set removed 0
  set kept_back 0
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set leaf_output [$leaf findITerm X]
    set leaf_input [$leaf findITerm A]
    if {$leaf_output == "NULL" || $leaf_input == "NULL"} continue
    set leaf_net [$leaf_output getNet]
    if {$leaf_net == "NULL"} continue
    set sides [dict create]
    foreach iterm [$leaf_net getITerms] {
      # Only clock pins of registers and gates move; a buffer below the leaf keeps its place in the tree
      set load_master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]
          || [string match sg13g2_buf_* $load_master] || [string match sg13g2_inv_* $load_master]} continue
      lassign [[$iterm getInst] getLocation] x y
      foreach box $strips {
        if {[$box yMin] > min($y, $leaf_y) && [$box yMax] < max($y, $leaf_y) &&
            [$box xMin] < min($x, $leaf_x) && [$box xMax] > max($x, $leaf_x)} {
          dict lappend sides [expr {$y > $leaf_y ? "above" : "below"}] [list $iterm $x $y]
          break
        }
      }
    }
    if {[dict size $sides] == 0} continue
    dict for {side group} $sides {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach entry $group {
        lassign $entry iterm x y
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set before [group_latest $pins]
      set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
      set buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins $pins] \
        -location $location -buffer_name clock_strip_leaf -net_name clock_strip_leaf]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      if {$buffer_inst == "NULL"} {
        utl::error FLW 931 "clock: the leaf buffer inserted beside [$leaf getName] was not found"
      }
      set input [$buffer_inst findITerm A]
      $input disconnect
      $input connect [$leaf_input getNet]
      estimate_parasitics -placement
      set after [group_latest $pins]

      # Keep the buffer only where it brings the group earlier, since the leaf's driver net can be weak or far
      if {$after > $before} {
        set buffer_net [[$buffer_inst findITerm X] getNet]
        foreach entry $group {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $leaf_net
        }
        $input disconnect
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy $buffer_net
        estimate_parasitics -placement
        incr kept_back
        puts [format "clock: [$leaf getName] keeps its %d sinks %s a strip, at %.3f ns against %.3f ns with a buffer of their own" \
          [llength $group] $side $before $after]
      } else {
        incr buffers
        puts [format "clock: [$leaf getName] gives its %d sinks %s a strip a buffer, %.3f ns against %.3f ns" \
          [llength $group] $side $after $before]
      }
    }
    incr split

    # A leaf whose sinks all lay beyond the strips drives nothing now, and goes
    set loads 0
    foreach iterm [$leaf_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      incr removed
    }
  }
  estimate_parasitics -placement
  puts "clock: $split leaf nets reached across an SRAM strip, and their far sinks got $buffers leaf buffers of their own;\
    $kept_back groups stayed on their leaf, and $removed leaves left without sinks were removed"
}

# Read the constraints again on the built tree
# The port budgets then count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
clock_summary built
split_leaves_across_strips
# The split leaves' buffers hang on their leaves' driver nets, which can now run a long way round a strip
repair_clock_nets
clock_summary split
delay_register_tap 2.441
delay_sram_tap 0.45 0.05
clock_summary balanced
scan_enable_summary
puts [format "cts: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns before repair" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Hold more margin at the SRAM inputs
# The SRAMs need up to 1.38 ns of hold at the slow corner, so their inputs get a larger margin than the flow's own,
# carried as extra hold uncertainty at their clock pins while the repair runs.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}] $sram_clock_pins

# Repair setup and hold in the functional mode
repair_timing_helper
puts [format "cts: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns after functional repair" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Repair hold in scan shift
# The functional constraints hold scan_en low, which hides the paths from each flip-flop to the next one's scan input.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: shift hold wns %.3f ns before repair" [sta::worst_slack -min]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts [format "cts: shift hold wns %.3f ns after repair" [sta::worst_slack -min]]

# Return to the functional constraints and legalize
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}] $sram_clock_pins
detailed_placement
source $::env(PROJECT_DIR)/flow/channel_cells.tcl
::clear_channels "clock tree" 1
source $::env(PROJECT_DIR)/flow/spare_check.tcl
::check_spare_cells "clock tree" $::env(RESULTS_DIR)/spare_plan.txt
estimate_parasitics -placement
clock_summary repaired

# Release 1.2 held the input port nets from here to the end of the global-route repair, after a repair there took
# pix_tready's port buffer away on a net that the router led round the east column. Release 1.3's layout needs no
# hold: without it no repair removed a port buffer or joined logic to a functional port (run record release_1_3).
puts [format "cts: setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns after repair" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
