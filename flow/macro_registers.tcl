# rv40_recon registers of the east column's strips, fixed beside their pins through global placement
#
# Each read data pin's capture register, and each write pin's register with the select in front of it (the MB
# buffers' two-way select), stands in the channel that the pin faces, at the pin's x: a cell that serves one strip
# a few rows off its pin edge, one that serves both strips of a channel in its middle, from the channel's west end. A register whose pins lie in
# more than one channel (the line banks' shared write data and mask) is left to the placer, since its net has loads
# on both sides of the strips whatever side it takes; it runs from the column's west channel into each mouth.
# In release 1.2 global placement put the MB buffers' capture registers, write registers and selects under
# u_mb_buffer1, whose pins face north, and their nets ran round its west end (run record release_1_3).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_halo 10.0
set register_offset 4

proc strip_cell_is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Registers (and selects) behind a write pin, through buffers and at most one select of the strip's wrapper
proc write_cone {net depth} {
  set driver [net_driver $net]
  if {$driver eq ""} { return {} }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[string match sg13g2_tie* [$master getName]]} { return {} }
  if {[$master isSequential]} {
    # A select's own control (the buffer number) drives every select and the sequencer: it stays with them
    if {$depth > 0 && [llength [$net getITerms]] > 8} { return {} }
    return [list $inst]
  }
  if {[strip_cell_is_buffer $inst]} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
    return [write_cone [$input getNet] $depth]
  }
  if {$depth > 1 || ![string match u_mb_buffer* [$inst getName]]} { return {} }
  set cone [list $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend cone {*}[write_cone [$iterm getNet] [expr {$depth + 1}]]
  }
  return $cone
}

# Capture registers behind a read data pin, through buffers
proc read_cone {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[strip_cell_is_buffer $inst]} {
      lappend found {*}[read_cone [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# The strips, their pin edges and the channels that the edges face
set ::strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![string match *u_line_bank* [$inst getName]] && ![string match *u_mb_buffer* [$inst getName]]} continue
  lappend ::strips $inst
}
set ::strips [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $::strips]
set halo [expr {int($pin_halo * $dbu)}]
array set ::face {}
foreach inst $::strips {
  set box [$inst getBBox]
  set index [lsearch -exact $::strips $inst]
  if {[$inst getOrient] eq "R0"} {
    # Pins south: the channel reaches down to the strip below
    set below [expr {$index > 0 ? [[[lindex $::strips [expr {$index - 1}]] getBBox] yMax] : [[$block getCoreArea] yMin]}]
    set ::face($inst) [list south [$box yMin] $below [$box yMin] [$box xMin] [$box xMax]]
  } else {
    set above [[[lindex $::strips [expr {$index + 1}]] getBBox] yMin]
    set ::face($inst) [list north [$box yMax] [$box yMax] $above [$box xMin] [$box xMax]]
  }
}

# Gather each cell with the pins and strips it serves
array set cell_pins {}
array set cell_strips {}
array set cell_kind {}
foreach inst $::strips {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match A_BIST* $pin] || $pin eq "A_CLK" || $pin eq "A_DLY"} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match A_DOUT* $pin]} {
      set cells [read_cone $net]
    } else {
      set cells [write_cone $net 0]
    }
    foreach cell $cells {
      if {![info exists cell_strips($cell)]} { set cell_strips($cell) {} }
      lappend cell_pins($cell) $pin_x
      if {[lsearch -exact $cell_strips($cell) $inst] < 0} { lappend cell_strips($cell) $inst }
      set cell_kind($cell) [expr {[[$cell getMaster] isSequential] ? "register" : "select"}]
    }
  }
}

# Channel of a strip's pins, as the strips that face it
proc channel_of {inst} {
    lassign $::face($inst) side edge y0 y1
  foreach other $::strips {
    if {$other eq $inst} continue
    lassign $::face($other) oside oedge oy0 oy1
    if {$oy0 == $y0 && $oy1 == $y1} { return [lsort [list $inst $other]] }
  }
  return [list $inst]
}

# Rows of the channels, each with the intervals taken by keep-outs
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [lsearch -exact $::channel_blockages $blockage] >= 0} continue
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array set ::row_taken {}
array set ::row_of {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [$box yMin]
  set ::row_of($key) $row
  set taken {}
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$y0 < [$box yMax] && [$box yMin] < $y1} { lappend taken [list $x0 $x1] }
  }
  set ::row_taken($key) $taken
}
foreach cell [concat $::port_registers] {
  set box [$cell getBBox]
  if {[info exists ::row_taken([$box yMin])]} {
    lappend ::row_taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Nearest free x in a row for a cell of width w, on the row's sites, within x0 to x1
proc free_x {key target width x0 x1 site} {
    set best ""
  set intervals [lsort -integer -index 0 $::row_taken($key)]
  set candidates [list [expr {max($x0, min($x1 - $width, $target))}]]
  foreach interval $intervals {
    lappend candidates [lindex $interval 1] [expr {[lindex $interval 0] - $width}]
  }
  foreach x $candidates {
    set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
    if {$x < $x0 || $x + $width > $x1} continue
    set clear 1
    foreach interval $intervals {
      if {$x < [lindex $interval 1] && [lindex $interval 0] < $x + $width} { set clear 0; break }
    }
    if {!$clear} continue
    if {$best eq "" || abs($x - $target) < abs($best - $target)} { set best $x }
  }
  return $best
}

# Place selects first, then the registers of one strip, then those of a whole channel
set order {}
set shared 0
foreach cell [array names cell_pins] {
  set served $cell_strips($cell)
  set channels [lsort -unique [lmap inst $served {channel_of $inst}]]
  if {[llength $channels] > 1} {
    incr shared
    continue
  }
  set xs $cell_pins($cell)
  set target_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  # A register of both strips stands at the channel's west end, so that its input net, which may also reach other
  # channels (the line banks' write data of each pair), stays west of the strips
  if {[llength $served] > 1 && $cell_kind($cell) eq "register"} {
    set target_x [lindex $::face([lindex $served 0]) 4]
  }
  set rank [expr {$cell_kind($cell) eq "select" ? 0 : ([llength $served] == 1 ? 1 : 2)}]
  lappend order [list $cell $rank $target_x $served]
}
set order [lsort -integer -index 2 [lsort -integer -index 1 $order]]

set ::macro_registers {}
set farthest 0.0
set placed 0
foreach entry $order {
  lassign $entry cell rank target_x served
  set master [$cell getMaster]
  set width [$master getWidth]
  lassign $::face([lindex $served 0]) side edge y0 y1 x0 x1
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  if {[llength $served] == 1} {
    set offset [expr {$halo + ($register_offset - ($rank == 0 ? 2 : 0)) * $row_height}]
    set target_y [expr {$side eq "south" ? $edge - $offset - $row_height : $edge + $offset}]
  } else {
    set target_y [expr {($y0 + $y1) / 2}]
  }
  set best ""
  foreach key [array names ::row_taken] {
    if {$key < $y0 + $halo || $key + $row_height > $y1 - $halo} continue
    set in_band 0
    foreach band $::channel_bands {
      if {$key >= [lindex $band 0] && $key + $row_height <= [lindex $band 1]} { set in_band 1; break }
    }
    if {!$in_band} continue
    set row $::row_of($key)
    if {abs($key - $target_y) > 40 * $row_height} continue
    set site [[$row getSite] getWidth]
    set rbox [$row getBBox]
    set x [free_x $key $target_x $width [expr {max([$rbox xMin], $x0)}] [expr {min([$rbox xMax], $x1)}] $site]
    if {$x eq ""} continue
    set cost [expr {abs($x + $width / 2 - $target_x) + abs($key - $target_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $key $x] }
  }
  if {$best eq ""} {
    utl::error FLW 962 "strip registers: no free place for [$cell getName] in the channel of [[lindex $served 0] getName]"
  }
  lassign $best cost key x
  lappend ::row_taken($key) [list $x [expr {$x + $width}]]
  $cell setOrient [$::row_of($key) getOrient]
  $cell setLocation $x $key
  $cell setPlacementStatus FIRM
  lappend ::macro_registers $cell
  set farthest [expr {max($farthest, $cost / double($dbu))}]
  incr placed
}
set counts {}
foreach kind {register select} {
  lappend counts [llength [lsearch -all [lmap entry $order {set cell_kind([lindex $entry 0])}] $kind]]
}
puts [format "strip registers: %d registers and %d selects fixed beside their pins, the farthest %.1f um from its\
  aim; %d cells with pins in more than one channel left to the placer" {*}$counts $farthest $shared]
