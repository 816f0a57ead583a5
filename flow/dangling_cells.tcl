# rv40_recon cells whose outputs drive nothing
#
# A repair can leave a buffer whose load it moved elsewhere (release 1.2's layout kept one, rebuffer27718). Such a
# cell only takes power and area. remove_dangling_cells takes each standard cell whose every output has no load out of
# the database, with its output net, and unroutes its input nets so that the stage's own routing reconnects them;
# check_dangling_cells stops a stage on any that is left. Spare cells (named spare_) are neither removed nor counted.

proc ::dangling_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    # The spare groups' outputs are open by design (flow/spare_check.tcl checks them)
    if {[string match spare_* [$inst getName]]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { incr loaded }
    }
    if {$outputs > 0 && $loaded == 0} { lappend found $inst }
  }
  return $found
}

proc ::remove_dangling_cells {label} {
  set removed 0
  while {[llength [set cells [::dangling_cells]]]} {
    foreach inst $cells {
      set name [$inst getName]
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
          lappend outputs $net
        } elseif {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
      puts "dangling: $label, removed $name, whose outputs drove nothing"
      incr removed
    }
  }
  puts "dangling: $label, $removed cells removed"
  return $removed
}

proc ::check_dangling_cells {label} {
  set cells [::dangling_cells]
  foreach inst $cells {
    puts "dangling: $label, [$inst getName] ([[$inst getMaster] getName]) drives nothing"
  }
  if {[llength $cells]} {
    utl::error FLW 981 "dangling: $label, [llength $cells] cells whose outputs drive nothing"
  }
  puts "dangling: $label, no cell whose outputs drive nothing"
}
