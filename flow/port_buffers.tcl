# rv40_recon port buffers held through the repairs after the clock tree (a hold repair may size one into a delay cell)
#
# Placement buffers every data port, and sign-off wants a buffer between each port and the logic. The repairs at global
# route read setup about 0.6 ns worse than after extraction, and in one run of release 1.2 they removed pix_tready's
# input buffer and joined the port to an AND-OR gate. The port nets are held from the end of the clock-tree stage to the
# end of the global-route repair, and released for the antenna repair after detailed routing; the ECO releases them
# again before it moves pins. No repair in between removes a port buffer or hangs logic on
# a port. The buffers themselves may still be sized: held too, they left the repairs 0.4 ns short. Only input ports
# are held: an output's buffer drives the port's wire, which the limit repairs must be free to size for.

proc port_buffer_pairs {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    lappend pairs [list $inst $net]
  }
  return $pairs
}

proc protect_port_buffers {} {
  set pairs [port_buffer_pairs]
  foreach pair $pairs {
    lassign $pair inst net
    $net setDoNotTouch 1
  }
  puts "port buffers: the port nets of [llength $pairs] port buffers held"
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
