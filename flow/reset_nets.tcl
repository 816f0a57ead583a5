# rv40_recon nets of the scan enable and the resets, found past buffers in series
#
# Shared by the spare cells (flow/spare_cells.tcl), which join the reset nets before global placement, and the
# enable and reset trees (flow/enable_trees.tcl), which are built on them after it.

# Net that fans out to the sinks, past buffers in series
proc ::fanout_net {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm X] getNet]
  }
}

# Net that a reset synchronizer's output select drives, found from its second stage
proc ::reset_net {unit} {
  set best ""
  set most 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $unit.second_stage* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      foreach iterm [[$load getInst] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [fanout_net [$iterm getNet]]
        if {[llength [$net getITerms]] > $most} {
          set most [llength [$net getITerms]]
          set best $net
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "tree: no reset net after $unit"
  }
  return $best
}

