# rv40_recon hand-off views

set views $::env(VIEWS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
file mkdir $views

# Load the corner's libraries ahead of the layout
if {$corner ne ""} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]

if {$corner ne ""} {
  # Extract the routed wires
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set nominal $views/${design}_${corner}.spef.nominal
  write_spef $nominal

  # Scale the capacitance to the corner
  # The PDK's rules are nominal only. The slow view takes 12% more capacitance and the fast view 12% less, the
  # spread of the PDK's other rule sets, which the sign-off extraction applies the same way. Resistance stays nominal.
  switch -glob $corner {
    slow_* { set capacitance_scale 1.12 }
    fast_* { set capacitance_scale 0.88 }
    default { set capacitance_scale 1 }
  }
  set spef $views/${design}_${corner}.spef
  set source [open $nominal]
  set target [open $spef w]
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $target "*C_UNIT $capacitance_scale PF"
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  file delete $nominal
  puts "views: wrote $spef, capacitance times $capacitance_scale"

  # Time the layout on the corner's parasitics
  read_spef $spef
  source $::env(SDC)
  report_checks -path_delay min_max -format end -group_path_count 1

  # Write the timing model
  set liberty $views/${design}_${corner}.lib
  write_timing_model -library_name ${design}_${corner} -cell_name $design $liberty
  puts "views: wrote $liberty"
  exit
}

# Write the abstract
set lef $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
puts "views: wrote $lef"

# Write the netlists without fill
# Fill cells hold no devices, so they stay in the GDS only.
set fill [lsort -unique [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_fill_* $master]} continue
  set master
}]]
write_verilog -remove_cells $fill $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill $views/${design}_pg.v
puts "views: wrote $views/$design.v and $views/${design}_pg.v"

# Find the edge of each signal pin
set die [$block getDieArea]
set micron [$block getDefUnits]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list \
        west [expr {$x - [$die xMin]}] north [expr {[$die yMax] - $y}] \
        east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      set along [expr {$side in {west east} ? $y : $x}]
      set rank [lsearch {west north east south} $side]
      lappend rows [list [$bterm getName] $side [[$box getTechLayer] getName] $x $y $along $rank]
    }
  }
}

# Write the pin order, edge by edge
# Each edge runs from its lower coordinate up, and the sorts keep that order within an edge.
set rows [lsort -integer -index 6 [lsort -integer -index 5 $rows]]
set pins $views/${design}_pins.txt
set table [open $pins w]
puts $table [format "%-20s %-6s %-7s %10s %10s" port side layer x_um y_um]
foreach row $rows {
  lassign $row name side layer x y
  puts $table [format "%-20s %-6s %-7s %10.3f %10.3f" $name $side $layer \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
close $table
puts "views: wrote $pins, [llength $rows] pins"
