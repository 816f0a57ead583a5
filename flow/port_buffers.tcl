# rv40_recon port buffers held through the repairs after the clock tree
#
# Placement buffers every data port, and sign-off wants a buffer between each port and the logic. The repairs at global
# route read setup about 0.6 ns worse than after extraction, and in one run of release 1.2 they removed pix_tready's
# input buffer and joined the port to an AND-OR gate. The buffers and their port nets are held from the end of the
# clock-tree stage until the ECO revision, which releases them before it moves pins.

proc port_buffer_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    lappend pairs [list $inst $net]
  }
  return $pairs
}

proc protect_port_buffers {} {
  set pairs [port_buffer_pairs]
  foreach pair $pairs {
    lassign $pair inst net
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
  puts "port buffers: [llength $pairs] port buffers and their port nets held"
}

proc release_port_buffers {} {
  set released 0
  foreach pair [port_buffer_pairs] {
    lassign $pair inst net
    if {[$inst isDoNotTouch] || [$net isDoNotTouch]} { incr released }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
  }
  puts "port buffers: $released port buffers released"
}
