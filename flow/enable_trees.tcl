# rv40_recon buffer trees of the scan enable and the resets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::largest_fanout 8
source $::env(PROJECT_DIR)/flow/reset_nets.tcl
source $::env(PROJECT_DIR)/flow/channel_cells.tcl

# Collect the macro outlines with their halo
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {10 * $dbu}]
  lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Halve a set of points along its wider side until no group holds more than size
# At the first level a group is also halved while it spans more than span um: a first-level buffer at the centre of two
# spare groups 615 um apart in the north band stood 250 um from both, beyond the spare groups' reach
proc split_groups {points size {span 0}} {
  if {[llength $points] <= 1} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {[llength $points] <= $size && ($span == 0 || $extent <= $span * [[ord::get_db_block] getDbUnitsPerMicron])} {
    return [list $points]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] [split_groups [lrange $sorted $half end] $size $span]
}

# Groups of one tree level that keep each branch on one side of a strip
# Release 1.3's levels grouped their nodes by location alone, and a level whose loads lay on both sides of a strip
# ran round the strip's west end (scan_enable_tree_3_23_out: 3.2 mm routed for 1.0 mm of half-perimeter). Here the
# nodes in each gap of the east column (flow/channel_cells.tcl) are grouped among themselves, and a gap's last node
# joins the nodes outside the column as if it stood at the gap's mouth, so that its buffer stands there.
proc zone_groups {points size {span 0}} {
  ::channel_zones
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set zones [dict create]
  foreach point $points {
    lassign $point iterm x y
    dict lappend zones [::channel_zone $x $y] $point
  }
  set groups {}
  set outside {}
  if {[dict exists $zones -1]} { set outside [dict get $zones -1] }
  dict for {zone members} $zones {
    if {$zone < 0} continue
    if {[llength $members] == 1} {
      lassign [lindex $members 0] iterm x y
      lappend outside [list $iterm [expr {$::channel_west - int(20.0 * $dbu)}] $y]
    } else {
      set groups [concat $groups [split_groups $members $size $span]]
    }
  }
  if {[llength $outside]} { set groups [concat $groups [split_groups $outside $size $span]] }
  return $groups
}

# Move a point out of any macro, with its halo, to the nearest side
proc clear_of_macros {x y} {
  set core [[ord::get_db_block] getCoreArea]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves {}
    if {$x0 > [$core xMin]} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
    if {$x1 < [$core xMax]} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
    if {$y0 > [$core yMin]} { lappend moves [list [expr {$y - $y0}] $x $y0] }
    if {$y1 < [$core yMax]} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# Whether an inverter drives only inverters, so that the pair can be taken out
proc inverter_pair {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# Build a tree of buffers under a driver net, level by level from the sinks
# Each level groups the nodes below it by location into groups of at most eight, with a buffer at each group's
# centre, and the root sits at the driver, so that every branch has the same number of levels. The tree is held
# from the repairs: with scan_en constant in the functional constraints, they rebuilt it for area as a chain of
# small buffers 33 levels deep.
proc build_tree {net prefix {delay_cells 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Take out buffers and inverter pairs that placement put on the net before
  set sinks {}
  set stale {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry branch inverted
    foreach iterm [$branch getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend stale $inst
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master] && ($inverted || [inverter_pair $inst])} {
        lappend stale $inst
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {$inverted} {
        utl::error FLW 952 "tree: [$inst getName] takes $prefix inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $stale {
    set output [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set nodes {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend nodes [list $iterm $x $y]
  }
  if {[llength $nodes] <= $::largest_fanout} {
    puts "tree: $prefix has [llength $nodes] sinks and needs no tree"
    return
  }
  set sink_count [llength $nodes]
  set level 0
  while {[llength $nodes] > 1} {
    incr level
    set master [$db findMaster [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 3) - 1}]]]
    set next {}
    set index 0
    foreach group [zone_groups $nodes $::largest_fanout [expr {$level == 1 ? 300.0 : 0}]] {
      set sum_x 0
      set sum_y 0
      foreach node $group {
        incr sum_x [lindex $node 1]
        incr sum_y [lindex $node 2]
      }
      lassign [clear_of_macros [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $branch
      foreach node $group {
        set iterm [lindex $node 0]
        $iterm disconnect
        $iterm connect $branch
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set nodes $next
    if {[llength $nodes] <= $::largest_fanout} break
  }

  # Root at the driver, or inside the pin where the port drives the net itself
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set core [$block getCoreArea]
    set pin [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 10 * [$block getDbUnitsPerMicron])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 10 * [$block getDbUnitsPerMicron])}]
  }
  set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] ${prefix}_root]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block ${prefix}_root_out]
  [$root findITerm X] connect $trunk
  foreach node $nodes {
    set iterm [lindex $node 0]
    $iterm disconnect
    $iterm connect $trunk
  }
  # Delay the root by a chain of delay cells where the tree must arrive after the latest clock
  set feed $net
  for {set index 1} {$index <= $delay_cells} {incr index} {
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] ${prefix}_delay_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${prefix}_delay_${index}_out]
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $delayed
    set feed $delayed
  }
  [$root findITerm A] connect $feed

  # Hold the tree from the repairs
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  puts "tree: $prefix, [expr {$level + 1}] levels of buffers to $sink_count sinks, [llength $stale] earlier buffers taken out"
}

# A delay cell in front of the core reset synchronizer's reset pins
# In scan shift the reset pin reaches the synchronizer's flip-flops through its port buffer alone, against about
# 1.2 ns of clock latency at the fast corner, so that removal met by 1 ps in release 1.2, by whatever the placement
# left. One delay cell beside the synchronizer, held from the repairs, sets the margin. Release 1.3's dlygate4sd1_1
# (about 0.15 ns at fast) left 0.059 ns of removal at fast against the 0.1 ns aimed at; dlygate4sd3_1 adds about
# 0.18 ns at fast and 0.38 ns at slow, out of the recovery in the functional mode (0.88 ns at slow without a delay).
proc delay_synchronizer_reset {unit master} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match $unit.*_stage* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lappend pins [$inst findITerm RESET_B]
  }
  if {[llength $pins] != 2} {
    utl::error FLW 952 "reset delay: $unit has [llength $pins] synchronizer stages, not 2"
  }
  set net [[lindex $pins 0] getNet]
  if {$net ne [[lindex $pins 1] getNet]} {
    utl::error FLW 953 "reset delay: the stages of $unit take their reset from different nets"
  }
  set name [string map {u_ {}} $unit]_delay
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set delayed [odb::dbNet_create $block ${name}_out]
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  set xs {}
  set ys {}
  foreach pin $pins {
    $pin disconnect
    $pin connect $delayed
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $delay setLocation [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
  $delayed setDoNotTouch 1
  puts "reset delay: $name ($master) between [$net getName] and the reset pins of $unit's two stages"
}
delay_synchronizer_reset u_core_reset sg13g2_dlygate4sd3_1

# Scan enable from its pin, and each reset from its synchronizer
# The scan enable tree takes about 0.7 ns at the slow corner, and gated clock branches reach their flip-flops up to
# 1.1 ns after the mean arrival that the shift constraints count from, with no hold margin outside the pin. Two
# delay cells at its root (about 1.3 ns at slow and 0.6 ns at fast) give the change to capture its hold.
build_tree [fanout_net [[$block findBTerm scan_en] getNet]] scan_enable_tree 2
build_tree [reset_net u_core_reset] core_reset_tree
build_tree [reset_net u_apb_reset] apb_reset_tree
global_connect
