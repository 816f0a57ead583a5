# rv40_recon cells in the east column's channels, at the end of each stage
#
# Release 1.3's release build had -1.385 ns of placed timing: the channels open after global placement (their
# register bands take the ties, hold and repair cells of the strips' pins), and legalization then put a remapped select
# of the deblocking filter into the lower line-bank channel, across u_line_bank4 from its load, whose nets then ran
# round the strip's west end. Clock pins aside, a cell belongs in a channel only if every cell and pin that it shares a net with lies in
# that channel or outside the column (reached through the channel's mouth). clear_channels moves every other movable
# cell to the column's west side, where the stage's legalization takes it (a cell that serves a strip's pin goes back
# into that pin's gap; port registers and clock tree cells stay), and stops the stage if any
# such cell is left; check_channels only counts and stops. Each stage prints the cells of each gap of the column.

proc ::channel_zones {} {
  if {[info exists ::channel_gaps]} { return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match *u_line_bank* [$inst getName]] || [string match *u_mb_buffer* [$inst getName]]} {
      lappend strips $inst
    }
  }
  if {[llength $strips] != 8} { utl::error FLW 995 "channels: [llength $strips] strips in the east column, not 8" }
  set strips [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $strips]
  set ::channel_west [expr {[[[lindex $strips 0] getBBox] xMin] - int(5.0 * $dbu)}]
  # Gap k lies above strip k; a strip's pins face the gap below it (R0) or above it (MX)
  set ::channel_gaps {}
  set ::strip_zone [dict create]
  for {set k 0} {$k < 7} {incr k} {
    lappend ::channel_gaps [list [[[lindex $strips $k] getBBox] yMax] [[[lindex $strips [expr {$k + 1}]] getBBox] yMin]]
  }
  for {set k 0} {$k < 8} {incr k} {
    set strip [lindex $strips $k]
    dict set ::strip_zone [$strip getName] [expr {[$strip getOrient] eq "R0" ? $k - 1 : $k}]
  }
}

# Gap of the column that a point lies in, or -1 outside the column's gaps
proc ::channel_zone {x y} {
  if {$x < $::channel_west} { return -1 }
  set k 0
  foreach gap $::channel_gaps {
    lassign $gap y0 y1
    if {$y >= $y0 && $y < $y1} { return $k }
    incr k
  }
  return -1
}

# Zone of each cell and pin that an instance's inputs come from and its outputs go to, supplies aside
proc ::neighbour_zones {inst} {
  set zones {}
  set ::zone_witness [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    # Clock inputs are the tree's: the tree builder clusters their sinks. A gate's output counts: its registers are its place
    if {[[$iterm getMTerm] getName] eq "CLK"} continue
    # An input's neighbour is its net's driver, an output's are its loads
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$other isOutputSignal] == $output} continue
      if {[[$cell getMaster] isBlock]} {
        if {[dict exists $::strip_zone [$cell getName]]} {
          set zone [dict get $::strip_zone [$cell getName]]
        } else {
          set zone -1
        }
      } else {
        set box [$cell getBBox]
        set zone [::channel_zone [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {$zone >= 0} { dict set ::zone_witness $zone "[[$iterm getMTerm] getName] to [$cell getName]/[[$other getMTerm] getName]" }
      lappend zones $zone
    }
    foreach bterm [$net getBTerms] {
      if {([$bterm getIoType] eq "INPUT") == $output} continue
      set box [$bterm getBBox]
      lappend zones [::channel_zone [expr {min([$box xMin], [[[ord::get_db_block] getCoreArea] xMax] - 1)}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [lsort -unique -integer $zones]
}

# Cells in the column's gaps with a neighbour in another gap, and the count of cells in each gap
proc ::crossing_channel_cells {} {
  ::channel_zones
  set crossing {}
  set counts [lrepeat [llength $::channel_gaps] 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    # The spare groups stand where their plan put them, and their ties serve their own group
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set zone [::channel_zone [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$zone < 0} continue
    lset counts $zone [expr {[lindex $counts $zone] + 1}]
    set zones [::neighbour_zones $inst]
    set crossed 0
    foreach other $zones {
      if {$other >= 0 && $other != $zone} {
        set witness ""
        if {[dict exists $::zone_witness $other]} { set witness [dict get $::zone_witness $other] }
        lappend crossing [list $inst $zone $other $witness]
        set crossed 1
        break
      }
    }
    # A cell none of whose connections lies in its own gap has no business there either: legalization put repair
    # buffers 350 um deep into the bay between nets that start and end west of the column
    # (clock gates and the tree's cells go with their sinks, which the tree builder decides)
    set clocked [expr {[$inst findITerm GCLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {!$crossed && !$clocked && [llength $zones] && [lsearch -exact $zones $zone] < 0 && \
        [$master getName] ne "sg13g2_antennanp"} {
      lappend crossing [list $inst $zone -1 "no connection in its gap"]
    }
  }
  list $crossing $counts
}

proc ::report_channel_cells {label counts crossing} {
  set text {}
  set k 0
  foreach count $counts {
    if {$count} { lappend text "gap $k: $count" }
    incr k
  }
  puts "channels: $label, cells in the column's gaps: [join $text {, }]; [llength $crossing] with a net across a strip"
  foreach entry [lrange $crossing 0 9] {
    lassign $entry inst zone other witness
    puts "channels: $label, [$inst getName] ([[$inst getMaster] getName]) in gap $zone has a neighbour in gap $other ($witness)"
  }
}

# Whether a cell's signal nets reach a port
proc ::port_register {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}

# Centre of the cells and pins on an instance's signal nets, clock pins aside
proc ::connection_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set box [[$other getInst] getBBox]
      if {[[[$other getInst] getMaster] isBlock]} { set box [$other getBBox] }
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} { return [$inst getLocation] }
  list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
}

# Gap of the strip pin that a cell's data input comes from or its data output goes to, scan pins aside
proc ::register_gap {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $pin in {CLK SCD SCE RESET_B} || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} continue
      if {[[$other getMTerm] getName] eq "SCD"} continue
      set cell [$other getInst]
      if {[dict exists $::strip_zone [$cell getName]]} { return [dict get $::strip_zone [$cell getName]] }
    }
  }
  return -1
}

proc ::clear_channels {label legalize} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [::crossing_channel_cells] crossing counts
  # Legalization can take a moved cell back into the bay, which is open to the west: each round moves the cells that
  # are still in a gap farther west
  for {set round 1} {$round <= 4 && [llength $crossing]} {incr round} {
    set moved 0
    foreach entry $crossing {
      set inst [lindex $entry 0]
      if {[$inst isFixed]} continue
      # A cell that legalization put across a strip from the pin that it serves goes back into that pin's gap
      # A port register stays beside its pins; any other register goes west like other logic
      set target [::register_gap $inst]
      if {$target < 0 && [[$inst getMaster] isSequential] && [::port_register $inst]} continue
      if {$target >= 0} {
        lassign [lindex $::channel_gaps $target] y0 y1
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        set y [expr {min(max($y, $y0 + int(12.0 * $dbu)), $y1 - int(12.0 * $dbu) - $height)}]
        $inst setLocation $x $y
        incr moved
        continue
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
      }
      if {$clock} continue
      # At the centre of the cells and pins that it connects, but west of the column: a line of moved cells at the
      # column's edge crowded the mouths of the MB channel and the bay (Metal2 at 141% at u_mb_buffer0's west end)
      lassign [::connection_centre $inst] x y
      set x [expr {min($x, $::channel_west - int(20.0 * $round * $dbu) - [[$inst getMaster] getWidth])}]
      $inst setLocation $x $y
      incr moved
    }
    if {!$moved} break
    puts "channels: $label, round $round, $moved cells with a net across a strip moved to the column's west side"
    if {$legalize} { detailed_placement }
    lassign [::crossing_channel_cells] crossing counts
  }
  ::report_channel_cells $label $counts $crossing
  if {[llength $crossing]} {
    utl::error FLW 996 "channels: $label, [llength $crossing] cells in the column's gaps with a net across a strip"
  }
}

proc ::check_channels {label} {
  lassign [::crossing_channel_cells] crossing counts
  ::report_channel_cells $label $counts $crossing
  if {[llength $crossing]} {
    utl::error FLW 996 "channels: $label, [llength $crossing] cells in the column's gaps with a net across a strip"
  }
}
