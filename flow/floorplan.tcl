# rv40_recon macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Margins of the plan, in um
set north_band 60.0
set facing_channel 100.0
set back_gap 40.0
set pixel_window 120.0
set coefficient_channel 500.0
set interpolator_channel 250.0
set reconstruction_channel 300.0
set intra_channel 250.0
set pin_halo 10.0
set back_halo 5.0

# Find a macro by its instance name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "floorplan: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Place a macro by its lower left corner, pins facing south (R0) or north (MX)
proc place_macro_at {inst x y facing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
  set grid [expr {$grid > 0 ? $grid : 1}]
  set x_dbu [expr {int(round($x * $dbu / $grid)) * $grid}]
  set y_dbu [expr {int(round($y * $dbu / $grid)) * $grid}]
  $inst setOrient [expr {$facing eq "south" ? "R0" : "MX"}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  lappend ::placed_macros [list $inst $facing]
  puts [format "floorplan: %-24s %-32s at (%8.2f, %8.2f) %s, pins %s" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}] \
    [$inst getOrient] $facing]
}

# Stack strips from the top of a column, each a list of pattern, facing and the gap below it
proc stack_column {x top strips} {
  set y $top
  foreach {pattern facing gap} $strips {
    set inst [find_macro $pattern]
    set y [expr {$y - [macro_height $inst]}]
    place_macro_at $inst $x $y $facing
    set y [expr {$y - $gap}]
  }
  return $y
}

set ::placed_macros {}
set top [expr {$core_y1 - $north_band}]

# Place the west column flush with the west edge
# The coefficient banks face each other across the syntax input and inverse transform.
stack_column $core_x0 $top [list \
  *u_coef_bank0* south $coefficient_channel \
  *u_coef_bank1* north 0]
set west_east_end [expr {$core_x0 + [macro_width [find_macro *u_coef_bank0*]]}]

# Place the east column flush with the east edge
# Three pairs of line buffers and the MB buffers face shared channels, with the pixel window at mid-height.
set east_x [expr {$core_x1 - [macro_width [find_macro *u_line_bank0*]]}]
set east_bottom [stack_column $east_x $top [list \
  *u_line_bank0* south $facing_channel \
  *u_line_bank1* north $back_gap \
  *u_line_bank2* south $facing_channel \
  *u_line_bank3* north $pixel_window \
  *u_line_bank4* south $facing_channel \
  *u_line_bank5* north $back_gap \
  *u_mb_buffer0* south $facing_channel \
  *u_mb_buffer1* north 0]]

# Place the center column midway between the other two
# The interpolator and the intra predictor lie between their pairs, the reconstruction between the backs.
set center_width [macro_width [find_macro *u_ref_bank0*]]
set center_x [expr {($west_east_end + $east_x - $center_width) / 2.0}]
set center_bottom [stack_column $center_x $top [list \
  *u_ref_bank0* south $interpolator_channel \
  *u_ref_bank1* north $reconstruction_channel \
  *u_above_luma* south $intra_channel \
  *u_above_chroma* north 0]]

# Check that every strip end has its channel
set west_channel [expr {$center_x - $west_east_end}]
set east_channel [expr {$east_x - $center_x - $center_width}]
puts [format "floorplan: end channels %.2f um (west to center) and %.2f um (center to east)" \
  $west_channel $east_channel]
puts [format "floorplan: south bands %.2f um (center) and %.2f um (east)" \
  [expr {$center_bottom - $core_y0}] [expr {$east_bottom - $core_y0}]]
if {$west_channel < 50.0 || $east_channel < 50.0 || $center_bottom < $core_y0 || $east_bottom < $core_y0} {
  utl::error FLW 902 "floorplan: the macro columns do not fit the core"
}

# Keep cells off the macro edges
# Each pin edge keeps a halo for the pin access and the read data registers, the other edges a narrow one.
foreach entry $::placed_macros {
  lassign $entry inst facing
  set box [$inst getBBox]
  set south_halo [expr {$facing eq "south" ? $pin_halo : $back_halo}]
  set north_halo [expr {$facing eq "north" ? $pin_halo : $back_halo}]
  set x0 [expr {max([$core xMin], [$box xMin] - int($back_halo * $dbu))}]
  set x1 [expr {min([$core xMax], [$box xMax] + int($back_halo * $dbu))}]
  set y0 [expr {max([$core yMin], [$box yMin] - int($south_halo * $dbu))}]
  set y1 [expr {min([$core yMax], [$box yMax] + int($north_halo * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
puts "floorplan: placed [llength $::placed_macros] macros"

# Place the pins
source [file join [file dirname [info script]] pins.tcl]
