# Global route congestion by gcell

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]

# Find the gcell grid that global routing left in the database
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  error "congestion: $::env(DB) holds no gcell grid"
}
set columns [$grid getGridX]
set rows [$grid getGridY]

# Keep the routing layers that have tracks in some gcell
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set capacity 0
  for {set column 0} {$column < [llength $columns]} {incr column} {
    for {set row 0} {$row < [llength $rows]} {incr row} {
      set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
    }
  }
  if {$capacity > 0} {
    lappend layers $layer
  }
}
if {[llength $layers] == 0} {
  error "congestion: the gcell grid of $::env(DB) has no capacity on any layer"
}

set out [open $::env(CONGESTION) w]

# Write the die and the gcell boundaries in microns
set die [$block getDieArea]
puts $out [format "die,%.3f,%.3f,%.3f,%.3f" [expr {double([$die xMin]) / $microns}] \
  [expr {double([$die yMin]) / $microns}] [expr {double([$die xMax]) / $microns}] \
  [expr {double([$die yMax]) / $microns}]]
puts $out "columns,[join [lmap x $columns {format %.3f [expr {double($x) / $microns}]}] ,]"
puts $out "rows,[join [lmap y $rows {format %.3f [expr {double($y) / $microns}]}] ,]"

# Write the macro outlines
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "macro,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] \
    [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}] \
    [expr {double([$box xMax]) / $microns}] [expr {double([$box yMax]) / $microns}]]
  incr macros
}

# Write capacity and usage of every layer, gcell by gcell
puts $out "layers,[join [lmap layer $layers {format %s:%s [$layer getName] [string tolower [$layer getDirection]]}] ,]"
set usage_total 0
for {set column 0} {$column < [llength $columns]} {incr column} {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set values {}
    foreach layer $layers {
      set usage [$grid getUsage $layer $column $row]
      lappend values [format %g [$grid getCapacity $layer $column $row]] [format %g $usage]
      set usage_total [expr {$usage_total + $usage}]
    }
    puts $out "gcell,$column,$row,[join $values ,]"
  }
}
close $out

# Refuse a grid that global routing never filled
if {$usage_total == 0} {
  file delete $::env(CONGESTION)
  error "congestion: the gcell grid of $::env(DB) has no usage, so it holds no global route"
}
puts "congestion: [llength $columns] x [llength $rows] gcells on [llength $layers] layers and $macros macros\
  written to $::env(CONGESTION)"
