# rv40_recon pins where release 1.2 put them
#
# The chip holds the block's abstract, so nothing moves at the ports: every pin takes the layer and centre that it
# has in release 1.2's routed layout, as tests/cases/pins_release_1_2_base.txt lists them (make pin-reference). The
# pin placer of the flow puts each group within its region by the placement, and moved the 67 syntax pins by 33.6 um
# on release 1.3's first floorplan. The floorplan check holds the routed layout to the same list.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set reference [open $::env(PIN_POSITIONS)]
set placed 0
set number 0
while {[gets $reference line] >= 0} {
  incr number
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 4} {
    utl::error FLW 991 "pins: $::env(PIN_POSITIONS):$number: unparsed line"
  }
  lassign $line name layer_name x y
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 992 "pins: $name of $::env(PIN_POSITIONS) is no port of the design"
  }
  set layer [$tech findLayer $layer_name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    utl::error FLW 993 "pins: $name has [llength $bpins] pin shapes, not 1"
  }
  set bpin [lindex $bpins 0]
  set box [lindex [$bpin getBoxes] 0]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $bpin $layer [expr {$cx - $width / 2}] [expr {$cy - $height / 2}] \
    [expr {$cx - $width / 2 + $width}] [expr {$cy - $height / 2 + $height}]
  $bpin setPlacementStatus PLACED
  incr placed
}
close $reference
if {$placed != [llength [lmap b [$block getBTerms] {expr {[$b getSigType] in {POWER GROUND} ? [continue] : 1}}]]} {
  utl::error FLW 994 "pins: $placed pins placed from $::env(PIN_POSITIONS), the design has more"
}
puts "pins: $placed pins at their release 1.2 positions"
