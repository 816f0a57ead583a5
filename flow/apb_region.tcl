# rv40_recon APB registers at the middle of the south edge
#
# The plan puts the APB registers beside their pins and the clock pin at the middle of the south edge. Global
# placement drew some of them up to 700 um north, towards the units that read the configuration, in a run of release
# 1.3, and the APB clock's tree then took 7 levels and 0.67 ns, against 4 levels and 0.35 ns in release 1.1, whose
# port-register arrivals the chip balances to. A region keeps the unit's cells in a box over the APB pins through global
# placement. It is taken away after global placement (flow/global_place_post.tcl), since legalization kept the clock
# tree's buffers out of it, at its edges, and the APB tree then took 0.56 ns.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_margin 60.0
set region_depth 160.0

set xs {}
foreach bterm [$block getBTerms] {
  if {![string match apb_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend xs [$box xMin] [$box xMax]
}
if {![llength $xs]} {
  utl::error FLW 971 "apb region: no APB pin"
}
set core [$block getCoreArea]
set x0 [expr {[tcl::mathfunc::min {*}$xs] - int($region_margin * $dbu)}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] + int($region_margin * $dbu)}]
set y0 [$core yMin]
set y1 [expr {[$core yMin] + int($region_depth * $dbu)}]
set region [odb::dbRegion_create $block apb_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region apb_registers]
set ::apb_region [list $region $group]
set members 0
foreach inst [$block getInsts] {
  if {![string match u_apb_registers.* [$inst getName]]} continue
  $group addInst $inst
  incr members
}
puts [format "apb region: %d cells of u_apb_registers kept in %.2f to %.2f um by %.2f to %.2f um" $members \
  [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
