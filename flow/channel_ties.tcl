# rv40_recon: the east column's channels after global placement
#
# Global placement still leaves some logic in the closed channels (over 600 cells of the deblocking filter in a first
# run of release 1.3), where a select that joins two channels' capture registers splits its nets round a strip; such
# cells move to the column's west side. Then each channel between facing strips opens three bands to legalization and
# the repairs, one beside each pin edge and one in its middle, where the cells fixed beside the pins stand, and the
# rest of the channel stays closed, so that no repair buffer lands far inside a channel and reaches another channel
# round a strip. Each tie cell whose one load is a strip's pin (the BIST inputs and A_DLY) moves to the first row beyond
# the pin halo at that pin's x, where detailed placement legalizes it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_halo 10.0

# Move the logic that global placement left in a channel between facing strips to the column's west side, at the
# same height, where detailed placement legalizes it; only the cells that serve the pins stay
set column_west [expr {[lindex [lindex $::channel_interiors 0] 1] - int(15.0 * $dbu)}]
set keep [dict create]
foreach inst [concat $::port_registers $::macro_registers] { dict set keep [$inst getName] 1 }
set evacuated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [dict exists $keep [$inst getName]]} continue
  if {[string match sg13g2_tie* [$master getName]] || [regexp {^(scan_enable_tree|core_reset_tree|apb_reset_tree|clk|clock)} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  foreach interior $::channel_interiors {
    lassign $interior blockage x0 x1 y0 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $inst setLocation [expr {$column_west - [$master getWidth]}] $y
      incr evacuated
      break
    }
  }
}

# Open the bands beside the pins and in the middle of each channel between facing strips, keep the rest closed
set interiors 0
foreach interior $::channel_interiors {
  lassign $interior blockage x0 x1 y0 y1 first second
  odb::dbBlockage_destroy $blockage
  foreach span [list $first $second] {
    lassign $span y0 y1
    if {$y1 > $y0} {
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
      incr interiors
    }
  }
}
puts "channels: $evacuated cells of other logic moved out of the channels, $interiors closed interiors between their bands"

# Close the bay beyond its first 200 um from the column's west edge
# Global placement spreads the deblocking filter's logic up to 400 um into the bay, and legalization put repair buffers
# there too, on nets that start and end west of the column: a path of release 1.4's first layout ran from x 1853 to
# 2255, 1876, 2311 and 1871 um and lost 1.7 ns to those wires. No pin faces the bay, so nothing needs its depth.
if {[llength $::channel_bay]} {
  lassign $::channel_bay bx0 bx1 by0 by1
  set deep [expr {$bx0 + int($::bay_open * $dbu)}]
  set moved_bay 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [dict exists $keep [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= $deep && $x < $bx1 && $y >= $by0 && $y < $by1} {
      $inst setLocation [expr {$column_west - [$master getWidth]}] $y
      incr moved_bay
    }
  }
  odb::dbBlockage_create $block $deep $by0 $bx1 $by1
  puts [format "channels: the bay closed beyond %.2f um, %d cells moved to the column's west side" \
    [expr {$deep / double($dbu)}] $moved_bay]
}

set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {$other ne $iterm} { lappend loads $other }
    }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set macro [$load getInst]
  if {![[$macro getMaster] isBlock]} continue
  if {![string match *u_line_bank* [$macro getName]] && ![string match *u_mb_buffer* [$macro getName]]} continue
  set pin [$load getBBox]
  set box [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$macro getOrient] eq "R0"} {
    set y [expr {[$box yMin] - int($pin_halo * $dbu) - $row_height}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  } else {
    set y [expr {[$box yMax] + int($pin_halo * $dbu)}]
    set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "channels: $moved tie cells moved beside their pins"
