# rv40_recon channels of the east column: what global placement may use
#
# The macro step leaves soft blockages over every channel between strips, and global placement still drew logic into
# them: in a first run of release 1.3 it put 578 cells of the deblocking filter's read selects in three channels, where
# a select that joins two channels' capture registers splits its nets round a strip. In the east column they are
# replaced by hard blockages over each channel between facing strips, over the pixel window west of its port
# registers, and over the south band under the last strip, so that only the cells fixed beside the strips' pins stand
# there through global placement: the read capture and write registers (flow/macro_registers.tcl) and the port
# registers (flow/port_registers.tcl). After global placement they become soft (flow/global_place_post.tcl), so that
# legalization can put tie, hold and repair cells beside their loads. Logic that global placement drew under the last
# strip split the strips' nets round their west ends in release 1.2 (run record release_1_3, where the wires are).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel_margin 5.0
set pixel_window_depth 300.0
set pin_halo 10.0
set pin_band_rows 8
set middle_band_rows 10

set column {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *u_line_bank* [$inst getName]] || [string match *u_mb_buffer* [$inst getName]]} {
    lappend column $inst
  }
}
if {[llength $column] != 8} {
  utl::error FLW 961 "channels: [llength $column] strips in the east column, not 8"
}
set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
set west [[[lindex $column 0] getBBox] xMin]
set margin [expr {int($channel_margin * $dbu)}]

# Remove the macro step's soft blockages in the east column
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  if {[[$blockage getBBox] xMax] <= $west} continue
  odb::dbBlockage_destroy $blockage
  incr removed
}

# Close every gap of the column, from the core's bottom to the north band, to global placement; a gap with pins on the
# east edge (the pixel window) stays open where its port registers stand, and the bay between two backs stays open
set closed 0
set below [$core yMin]
set ::channel_blockages {}
set ::channel_bands {}
set ::channel_interiors {}
set ::channel_bay {}
# The bay is open to global placement, and beyond its first 300 um it closes after it (flow/channel_ties.tcl)
set ::bay_open 300.0
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
foreach inst $column {
  set box [$inst getBBox]
  if {[$box yMin] > $below} {
    set east [$core xMax]
    set pins 0
    foreach bterm [$block getBTerms] {
      set pin [$bterm getBBox]
      if {[$pin xMin] >= [$core xMax] && [$pin yMin] >= $below && [$pin yMax] <= [$box yMin]} {
        set east [expr {[$core xMax] - int($pixel_window_depth * $dbu)}]
        set pins 1
        break
      }
    }
    # The bay between two backs below the pixel window stays open: no strip pin faces it. The pixel window does not:
    # open, it drew the deblocking filter's read selects under u_line_bank3, east of the strips' west ends, and their
    # nets from the capture registers above ran round the strip (run record release_1_3)
    set index [lsearch -exact $column $inst]
    if {!$pins && $index > 0 && [$inst getOrient] eq "MX" && [[lindex $column [expr {$index - 1}]] getOrient] eq "R0" \
        && [$box yMin] - $below > int(4 * $pin_halo * $dbu)} {
      set ::channel_bay [list [expr {$west - $margin}] [$core xMax] $below [$box yMin]]
      puts [format "channels: the bay of %.2f um below %s stays open" [expr {([$box yMin] - $below) / double($dbu)}] \
        [$inst getName]]
      set below [$box yMax]
      continue
    }
    set blockage [odb::dbBlockage_create $block [expr {$west - $margin}] $below $east [$box yMin]]
    lappend ::channel_blockages $blockage
    # A channel between facing pin edges keeps a band beside each pin edge and one in its middle for the cells
    # that serve the pins; the rest of it stays closed after global placement too
    set lower [expr {[lsearch -exact $column $inst] - 1}]
    if {$lower >= 0 && [$inst getOrient] eq "R0" && [[lindex $column $lower] getOrient] eq "MX"} {
      set halo [expr {int($pin_halo * $dbu)}]
      set top_band [list [expr {$below + $halo}] [expr {$below + $halo + $pin_band_rows * $row_height}]]
      set bottom_band [list [expr {[$box yMin] - $halo - $pin_band_rows * $row_height}] [expr {[$box yMin] - $halo}]]
      set middle [expr {($below + [$box yMin]) / 2}]
      set middle_band [list [expr {$middle - $middle_band_rows * $row_height / 2}] \
        [expr {$middle + $middle_band_rows * $row_height / 2}]]
      lappend ::channel_bands $top_band $middle_band $bottom_band
      lappend ::channel_interiors [list $blockage [expr {$west - $margin}] $east $below [$box yMin] \
        [list [lindex $top_band 1] [lindex $middle_band 0]] [list [lindex $middle_band 1] [lindex $bottom_band 0]]]
    }
    puts [format "channels: closed %.2f to %.2f um by %.2f to %.2f um, below %s" [expr {($west - $margin) / double($dbu)}] \
      [expr {$east / double($dbu)}] [expr {$below / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getName]]
    incr closed
  }
  set below [$box yMax]
}
puts "channels: $removed soft blockages of the macro step removed in the east column, $closed gaps closed"
