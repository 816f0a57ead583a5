# rv40_recon floorplan and scan check

# Read the database, or a DEF with its LEF views
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
} else {
  read_db $::env(DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Misses that stand as open items, one key a line
set ::open_items {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  while {[gets $pending line] >= 0} {
    if {[regexp {^(check_floorplan_\w+)} $line -> key]} { lappend ::open_items $key }
  }
  close $pending
}

proc check {ok what {key ""}} {
  if {$ok} {
    puts "check: pass $what"
  } elseif {$key ne "" && "check_floorplan_$key" in $::open_items} {
    puts "check: open $what (check_floorplan_$key)"
  } else {
    puts "check: FAIL $what"
    incr ::failures
  }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Read the flow settings
set settings [dict create]
set config [open $::env(CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} { dict set settings $key [string trim $value] }
}
close $config

# Outline: 3:2 wide and sized for the planned utilization
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
check [expr {abs($width / $height - 1.5) < 0.01}] [format "core %.2f x %.2f um, aspect %.3f" $width $height [expr {$width / $height}]]

# Outline fixed at RTL freeze
set die_area [$block getDieArea]
set die_width [um [$die_area dx]]
set die_height [um [$die_area dy]]
check [expr {abs($width - 2676.00) < 0.005 && abs($height - 1784.16) < 0.005 && abs($die_width - 2696.16) < 0.005 && abs($die_height - 1806.84) < 0.005}] \
  [format "core %.2f x %.2f um in die %.2f x %.2f um, frozen at 2676.00 x 1784.16 in 2696.16 x 1806.84" $width $height $die_width $die_height]
set points [[$block getDieAreaPolygon] getPoints]
if {[llength $points] == 1 && [llength [lindex $points 0]] == 1} {
  # OpenROAD hands back a vector of points rather than a list
  set vector $points
  set points {}
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [$point getX] [$point getY]]
  }
}
set corners [lsort -unique [lmap point $points { join $point " " }]]
set die_box [$block getDieArea]
set on_box [lmap point $corners { expr {[lindex $point 0] in [list [$die_box xMin] [$die_box xMax]] && [lindex $point 1] in [list [$die_box yMin] [$die_box yMax]]} }]
check [expr {[llength $corners] == 4 && 0 ni $on_box}] "die outline is a rectangle ([llength $corners] corners)"

# Utilization of cells and macros, without fill
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The routed layout must reach 53% within a point, earlier stages must stay below it
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set areas [format "cells %.3f mm2, macros %.3f mm2" [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]
if {$::env(STAGE) eq "final"} {
  check [expr {abs($utilization - 53.0) <= 1.0}] [format "utilization %.2f%% (%s), 53%% within 1 point" $utilization $areas] utilization
} else {
  check [expr {$utilization <= 53.0}] [format "utilization %.1f%% (%s) within the planned 53%%" $utilization $areas] utilization
}

# Macros: orientation by the logic they face, halos, channels
set facing {
  u_coef_bank0 south u_coef_bank1 north
  u_ref_bank0 south u_ref_bank1 north u_above_luma south u_above_chroma north
  u_line_bank0 south u_line_bank1 north u_line_bank2 south u_line_bank3 north
  u_line_bank4 south u_line_bank5 north u_mb_buffer0 south u_mb_buffer1 north
}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [lindex [split [$inst getName] .] 0] $inst }
}
check [expr {[dict size $macros] == 14}] "[dict size $macros] macros"
dict for {name side} $facing {
  if {![dict exists $macros $name]} { check 0 "$name is missing"; continue }
  set inst [dict get $macros $name]
  set orient [$inst getOrient]
  check [expr {$orient eq ($side eq "south" ? "R0" : "MX")}] "$name is $orient, pins $side"
}

# Halos: a blockage round each macro, at most 10 um on the pin edge, and no cell inside
foreach {name inst} $macros {
  set box [$inst getBBox]
  set halo ""
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
      set halo [list [um [expr {[$box yMin] - [$area yMin]}]] [um [expr {[$area yMax] - [$box yMax]}]]]
    }
  }
  if {$halo eq ""} { check 0 "$name has no halo"; continue }
  set pin_halo [expr {[$inst getOrient] eq "R0" ? [lindex $halo 0] : [lindex $halo 1]}]
  set at_edge [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}]
  check [expr {$pin_halo <= 10.0 && ($pin_halo >= 5.0 || $at_edge)}] [format "%s pin-edge halo %.1f um" $name $pin_halo]
}
# Cells are legal only after detailed placement
set intruders 0
foreach inst [expr {$::env(STAGE) in {placed final} ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach {name macro} $macros {
    set mbox [$macro getBBox]
    set halo [expr {int(5.0 * $dbu)}]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr intruders
    }
  }
}
if {$::env(STAGE) in {placed final}} {
  check [expr {$intruders == 0}] "$intruders cells within 5 um of a macro"
}

# End channels: at least 50 um between strips of neighbouring columns, or flush with the core edge
set strips [lsort -real -index 0 [lmap inst [dict values $macros] { list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] }]]
set previous_end [um [$core xMin]]
foreach column [lsort -unique -real -index 0 [lmap strip $strips { list [lindex $strip 0] [lindex $strip 1] }]] {
  lassign $column start end
  set gap [expr {$start - $previous_end}]
  check [expr {$gap == 0.0 || $gap >= 50.0}] [format "column at %.2f um: end channel %.2f um" $start $gap]
  set previous_end $end
}
set gap [expr {[um [$core xMax]] - $previous_end}]
check [expr {$gap == 0.0 || $gap >= 50.0}] [format "east edge: end channel %.2f um" $gap]

# North band free of macros
set band_bottom [expr {[$core yMax] - int(60.0 * $dbu)}]
set in_band 0
foreach inst [dict values $macros] { if {[[$inst getBBox] yMax] > $band_bottom} { incr in_band } }
check [expr {$in_band == 0}] "$in_band macros in the 60 um north band"

# Pin sides
set die [$block getDieArea]
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { return [list [$box getTechLayer] $box] } }
  return ""
}
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set third [expr {[$die xMin] + [$die dx] / 3}]
set east_third [expr {[$die xMax] - [$die dx] / 3}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set syntax_low [[[dict get $macros u_coef_bank1] getBBox] yMax]
set syntax_high [[[dict get $macros u_coef_bank0] getBBox] yMin]
set pixel_low [[[dict get $macros u_line_bank4] getBBox] yMax]
set pixel_high [[[dict get $macros u_line_bank3] getBBox] yMin]
set misplaced [dict create]
set layers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_box $bterm] layer box
  if {$box eq ""} { dict lappend misplaced unplaced $name; continue }
  dict incr layers [$layer getName]
  set edge [edge_of $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob -- $name {
    syn_* { set ok [expr {$edge eq "west" && $y > $syntax_low && $y < $syntax_high}] }
    ref_* { set ok [expr {$edge eq "north" && ($revision eq "eco" ? $x > $east_third : $x < $third)}] }
    pix_* { set ok [expr {$edge eq "east" && $y > $pixel_low && $y < $pixel_high}] }
    clk - rst_n { set ok [expr {$edge eq "south" && abs($x - $middle) < 100 * $dbu}] }
    default { set ok [expr {$edge eq "south"}] }
  }
  if {!$ok} { dict lappend misplaced $edge $name }
}
check [expr {[dict size $misplaced] == 0}] "pin sides: [expr {[dict size $misplaced] ? $misplaced : {all as planned}}]"
check [expr {[lsort [dict keys $layers]] eq {Metal2 Metal3}}] "pin layers [dict keys $layers]"

# Pin positions: write them (WRITE_PINS), or hold them to an earlier release's (PIN_REFERENCE), since the chip holds
# the block's abstract; a pin counts as moved beyond 0.01 um
proc pin_centre {bterm} {
  lassign [pin_box $bterm] layer box
  if {$box eq ""} { return "" }
  return [list [$layer getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[info exists ::env(WRITE_PINS)]} {
  set out [open $::env(WRITE_PINS) w]
  set source [expr {[info exists ::env(PIN_SOURCE)] && $::env(PIN_SOURCE) ne "" ? $::env(PIN_SOURCE) : [file tail [expr {[info exists ::env(DEF)] ? $::env(DEF) : $::env(DB)}]]}]
  puts $out "# Generated by make pin-reference (scripts/check_floorplan.tcl) from $source:"
  puts $out "# each pin's layer and centre in um. Do not edit."
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $out "[$bterm getName] [pin_centre $bterm]"
  }
  close $out
  puts "check: pin positions written to $::env(WRITE_PINS)"
}
if {[info exists ::env(PIN_REFERENCE)]} {
  set reference [open $::env(PIN_REFERENCE)]
  set expected [dict create]
  set number 0
  while {[gets $reference line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 4 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
      check 0 "$::env(PIN_REFERENCE):$number: unparsed line"
      continue
    }
    dict set expected [lindex $line 0] [lrange $line 1 3]
  }
  close $reference
  set moved {}
  set seen 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr seen
    if {![dict exists $expected $name]} { lappend moved "$name (new)"; continue }
    lassign [dict get $expected $name] layer x y
    lassign [pin_centre $bterm] now_layer now_x now_y
    if {$now_layer ne $layer || abs($now_x - $x) > 0.01 || abs($now_y - $y) > 0.01} {
      lappend moved [format "%s (%s %.2f %.2f, was %s %.2f %.2f)" $name $now_layer $now_x $now_y $layer $x $y]
    }
  }
  check [expr {[llength $moved] == 0 && $seen == [dict size $expected]}] \
    "pin positions against [file tail $::env(PIN_REFERENCE)]: $seen pins, [dict size $expected] listed, [llength $moved] moved or new[expr {[llength $moved] ? ": [lrange $moved 0 4]" : ""}]"
}

# Routing layers of the flow and of the grid
check [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] "signals up to [dict get $settings MAX_ROUTING_LAYER]"
check [expr {![regexp {decap} [dict get $settings FILL_CELLS]]}] "fill cells [dict get $settings FILL_CELLS]"
set grid_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict incr grid_layers [[$box getTechLayer] getName] }
    }
  }
}
check [expr {[lsort [dict keys $grid_layers]] eq {Metal1 Metal5 TopMetal1}}] "grid layers [lsort [dict keys $grid_layers]]"

# Scan chains from scan_in to scan_out, through buffers, each on one clock
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      if {[[$driver getInst] findITerm $pin] ne "NULL"} { set next [[$driver getInst] findITerm $pin]; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set clocks [dict create]
  set ends {}
  set reached ""
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} { set reached [$bterm getName] }
    }
    if {$reached ne ""} break
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL"} {
      incr length
      lappend ends [$inst getName]
      dict set clocks [clock_port $inst] 1
      set net [$scan_data getNet]
    } elseif {[$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  set first_stage_end [expr {$length && ([string match *first_stage* [lindex $ends 0]] || [string match *first_stage* [lindex $ends end]])}]
  set clock [expr {$chain < 15 ? "clk" : "apb_pclk"}]
  set one_clock [expr {$length == 0 || [dict keys $clocks] eq [list $clock]}]
  check [expr {$reached ne "" && !$first_stage_end && $one_clock}] \
    "chain $chain: $length flip-flops from [expr {$reached ne "" ? $reached : "nowhere"}], clocked by [dict keys $clocks]"
}

puts "check: $failures failures"
puts "check: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} { exit 1 }
