# rv40_recon macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Margins of the plan, in um
# Release 1.3 sizes the east column's channels from their wires and cells (specification, floorplan). A channel
# between facing strips needs its mouth's nets over the usable horizontal tracks (Metal3 and Metal5 after the
# router's adjustments of 50% and 15%, at 0.42 um) with 20% in hand, or its cells: a band of 8 rows beyond each pin
# halo and one of 10 rows in its middle, whichever is more. Back gaps are the two back halos, except between
# u_line_bank5 and u_mb_buffer0, where the room that the channels leave below the pixel window is a bay for the
# deblocking filter's logic; the pixel window stays at 889.04 to 1009.04 um over the core's bottom, and the south
# band under u_mb_buffer1 is 20 um.
set north_band 60.0
set back_gap 10.0
set pixel_window 120.0
set pixel_window_bottom 889.04
set south_band 20.0
# Nets that cross the lower channels' mouths with the strips' registers beside their pins (scripts/channel_nets.py,
# run record release_1_3): every read data bit's capture registers (two at each MB buffer pin, one for each unit that
# reads it), the write registers' inputs, the scan chains and the enables
set line_mouth_nets 310.0
set mb_mouth_nets 589.0
set usable_tracks_per_um [expr {(1.0 - 0.5) / 0.42 + (1.0 - 0.15) / 0.42}]
set row_height 3.78
set channel_cells [expr {2 * (10.0 + 8 * $row_height) + 10 * $row_height}]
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
set line_height [macro_height [find_macro *u_line_bank0*]]
set mb_height [macro_height [find_macro *u_mb_buffer0*]]
set line_need [expr {max($line_mouth_nets / 0.8 / $usable_tracks_per_um, $channel_cells)}]
set mb_need [expr {max($mb_mouth_nets / 0.8 / $usable_tracks_per_um, $channel_cells)}]
set upper_free [expr {$top - ($core_y0 + $pixel_window_bottom + $pixel_window) - 4 * $line_height - $back_gap}]
set upper_channel [expr {min($line_need, $upper_free / 2.0)}]
set line_channel $line_need
set mb_channel $mb_need
set bay [expr {$pixel_window_bottom - 2 * $line_height - 2 * $mb_height - $line_channel - $mb_channel - $south_band}]
puts [format "floorplan: channel needs %.2f um (line banks, %.2f by wires) and %.2f um (MB buffers, %.2f by wires)" \
  $line_need [expr {$line_mouth_nets / 0.8 / $usable_tracks_per_um}] $mb_need [expr {$mb_mouth_nets / 0.8 / $usable_tracks_per_um}]]
puts [format "floorplan: east channels %.2f, %.2f, %.2f and %.2f um, back gaps %.2f um, bay %.2f um, south band %.2f um" \
  $upper_channel $upper_channel $line_channel $mb_channel $back_gap $bay $south_band]
if {$upper_free - 2 * $upper_channel > 0.01} {
  utl::error FLW 903 "floorplan: the upper channels leave room that no strip takes"
}
set east_x [expr {$core_x1 - [macro_width [find_macro *u_line_bank0*]]}]
set east_bottom [stack_column $east_x $top [list \
  *u_line_bank0* south $upper_channel \
  *u_line_bank1* north $back_gap \
  *u_line_bank2* south $upper_channel \
  *u_line_bank3* north $pixel_window \
  *u_line_bank4* south $line_channel \
  *u_line_bank5* north $bay \
  *u_mb_buffer0* south $mb_channel \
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
