# rv40_recon nets that pass each macro strip

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin positions of a net, macro pins included
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq "NULL"} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend points [list [$box xMin] [$box yMin]] }
    }
  }
  return $points
}

# Strips by position
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend strips $inst }
}

# Width of the end channel beside a strip, to the next column or the core edge
proc end_channel {inst end} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  set channel [expr {$end eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $::strips {
    set other_box [$other getBBox]
    if {$end eq "west" && [$other_box xMax] <= [$box xMin]} {
      set channel [expr {min($channel, [$box xMin] - [$other_box xMax])}]
    }
    if {$end eq "east" && [$other_box xMin] >= [$box xMax]} {
      set channel [expr {min($channel, [$other_box xMin] - [$box xMax])}]
    }
  }
  return [expr {$channel / double([$block getDbUnitsPerMicron])}]
}

# Count the signal nets with pins north and south of a strip within its span
# Each goes round the strip through the end channel on the side where its pins reach out further,
# or through the only one where the strip is flush with the core edge.
set counts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 200} continue
  set points [net_points $net]
  if {[llength $points] < 2} continue
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set net_x0 [tcl::mathfunc::min {*}$xs]
  set net_x1 [tcl::mathfunc::max {*}$xs]
  foreach inst $strips {
    set box [$inst getBBox]
    if {$net_x1 < [$box xMin] || $net_x0 > [$box xMax]} continue
    set north 0
    set south 0
    foreach y $ys {
      if {$y >= [$box yMax]} { set north 1 }
      if {$y <= [$box yMin]} { set south 1 }
    }
    if {!($north && $south)} continue
    set west_reach [expr {[$box xMin] - $net_x0}]
    set east_reach [expr {$net_x1 - [$box xMax]}]
    if {[end_channel $inst west] == 0.0} {
      set end east
    } elseif {[end_channel $inst east] == 0.0} {
      set end west
    } elseif {$west_reach == $east_reach} {
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set end [expr {($net_x0 + $net_x1) / 2 < $middle ? "west" : "east"}]
    } else {
      set end [expr {$west_reach > $east_reach ? "west" : "east"}]
    }
    dict incr counts "[$inst getName] $end"
  }
}

# Report each strip end with the room of its channel
# A channel offers an upright track on Metal2 and Metal4 every 0.48 um, less the cells' own pins on Metal2.
set core [$block getCoreArea]
puts [format "%-24s %-5s %8s %10s %8s" strip end nets "channel um" "tracks"]
set ordered [lsort -integer -index 0 [lsort -integer -decreasing -index 1 \
  [lmap inst $strips { list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst }]]]
foreach inst [lmap entry $ordered { lindex $entry 2 }] {
  set box [$inst getBBox]
  foreach end {west east} {
    set key "[$inst getName] $end"
    set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    set width [end_channel $inst $end]
    puts [format "%-24s %-5s %8d %10.1f %8d" [$inst getName] $end $count $width [expr {int(2 * $width / 0.48)}]]
  }
}
