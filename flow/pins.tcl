# rv40_recon pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Ports by name pattern, in bus order
proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend group [list $index $name]
      }
    }
    if {![llength $group]} {
      utl::error FLW 911 "pins: $pattern matches no port"
    }
    foreach entry [lsort -integer -index 0 $group] { lappend names [lindex $entry 1] }
  }
  return $names
}

# Die coordinates of a macro edge, in um
proc macro_edge {pattern edge} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [expr {[$box $edge] / double($dbu)}]
    }
  }
  utl::error FLW 912 "pins: $pattern matches no macro"
}

proc constrain_pins {edge begin end names} {
  puts [format "pins: %3d on %-6s %8.2f to %8.2f um: %s .. %s" [llength $names] $edge $begin $end \
    [lindex $names 0] [lindex $names end]]
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end -group -order
}

# Syntax stream on the west edge, between the coefficient banks
set syntax_low [macro_edge *u_coef_bank1* yMax]
set syntax_high [macro_edge *u_coef_bank0* yMin]
set syntax_middle [expr {($syntax_low + $syntax_high) / 2.0}]
constrain_pins left [expr {$syntax_middle - 100.0}] [expr {$syntax_middle + 100.0}] \
  [ports_matching syn_tvalid syn_tlast syn_tready syn_tdata*]

# Reference stream in the west third of the north edge
constrain_pins top [expr {$die_width / 6.0 - 150.0}] [expr {$die_width / 6.0 + 150.0}] \
  [ports_matching ref_tvalid ref_tlast ref_tready ref_tdata*]

# Pixel stream on the east edge, in the window between the second and third line buffer pairs
set pixel_low [macro_edge *u_line_bank4* yMax]
set pixel_high [macro_edge *u_line_bank3* yMin]
constrain_pins right [expr {$pixel_low + 5.0}] [expr {$pixel_high - 5.0}] \
  [ports_matching pix_tvalid pix_tlast pix_tuser pix_tready pix_tdata*]

# Core clock and reset at the middle of the south edge
set south_middle [expr {$die_width / 2.0}]
constrain_pins bottom [expr {$south_middle - 5.0}] [expr {$south_middle + 5.0}] \
  [ports_matching clk rst_n]

# APB3 and interrupt west of the middle of the south edge
constrain_pins bottom [expr {$south_middle - 260.0}] [expr {$south_middle - 20.0}] \
  [ports_matching apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr irq \
    apb_paddr* apb_pwdata* apb_prdata*]

# Test controls and scan chains east of the middle of the south edge
constrain_pins bottom [expr {$south_middle + 20.0}] [expr {$south_middle + 160.0}] \
  [ports_matching test_mode scan_en scan_in* scan_out*]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
