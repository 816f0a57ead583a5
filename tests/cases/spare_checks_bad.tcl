# The flow's stage checks on a routed database with one fault each; each must stop (run by make spare-checks-bad)
#   open input      a spare nand2's input taken off its tie            -> check_spare_cells (flow/spare_check.tcl)
#   moved spare     a spare inverter moved by one site                  -> check_spare_cells
#   dangling        a functional buffer whose output drives nothing     -> check_dangling_cells (flow/dangling_cells.tcl)
#   across a strip  a buffer with loads in the MB channel put in the bay -> check_channels (flow/channel_cells.tcl)
# Environment: DB (routed database), PLAN (the spare plan of its build), CASE (one of the four, a session each).

set ::env(PROJECT_DIR) [file normalize [file join [file dirname [info script]] .. ..]]
source $::env(PROJECT_DIR)/flow/spare_check.tcl
source $::env(PROJECT_DIR)/flow/dangling_cells.tcl
source $::env(PROJECT_DIR)/flow/channel_cells.tcl

proc expect_stop {label script} {
  if {$label ne $::env(CASE)} return
  read_db $::env(DB)
  if {[catch {uplevel #0 $script} message]} {
    if {[string match "*FLW-*" $message] || [string match "*faults*" $message] || [string match "*drive nothing*" $message] \
        || [string match "*across a strip*" $message]} {
      puts "spare bad: $label stopped as it should ($message)"
      return
    }
    puts "spare bad: $label failed otherwise ($message)"
    return
  }
  puts "spare bad: $label passed, which it must not"
}

# Each case starts from the database as read
expect_stop "open input" {
  set inst [[ord::get_db_block] findInst spare_g000_nand2_0]
  $inst setDoNotTouch 0
  [[$inst findITerm A] getNet] setDoNotTouch 0
  [$inst findITerm A] disconnect
  ::check_spare_cells "open input" $::env(PLAN)
}
expect_stop "moved spare" {
  set inst [[ord::get_db_block] findInst spare_g001_inv_0]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 480}] $y
  $inst setPlacementStatus FIRM
  ::check_spare_cells "moved spare" $::env(PLAN)
}
expect_stop "dangling" {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] bad_dangling_buffer]
  set net [odb::dbNet_create $block bad_dangling_net]
  [$buffer findITerm X] connect $net
  ::check_dangling_cells "dangling"
}
expect_stop "across a strip" {
  ::channel_zones
  set block [ord::get_db_block]
  set found ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {[::channel_zone $x $y] == 0} { set found $inst; break }
  }
  if {$found eq ""} { error "no buffer in the MB channel" }
  lassign [lindex $::channel_gaps 1] y0 y1
  $found setLocation [expr {$::channel_west + 100000}] [expr {($y0 + $y1) / 2}]
  ::check_channels "across a strip"
}
