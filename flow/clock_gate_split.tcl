# rv40_recon clock gates split by location

source $::env(PROJECT_DIR)/flow/channel_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A group holds at most this many registers, and spans at most this far in either direction (um). A group of 8 or
# more that spans farther is halved; one of fewer than 8 is left whole. In release 1.2, eight capture registers of one
# gate spread over 900 um had left a five-level tree below their copy and the latest sinks 0.27 ns late.
set ::gate_group_size 64
set ::gate_group_span 350.0

# Halve a group of clock pins along its wider side until it is small and close enough
proc gate_groups {pins} {
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($width, $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $pins] <= $::gate_group_size && ($span <= $::gate_group_span || [llength $pins] < 8)} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]]] [gate_groups [lrange $sorted $half end]]
}

# Find the clock gates by their gated-clock output; the spare groups' gates stay in their groups
set gates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend gates $inst }
}

# Copy each gate for its groups of nearby registers
# Synthesis gives each enable one gate, and a gated bank can spread over a millimetre, where the routed branches
# below the gate came out up to 0.35 ns slower than the tree's estimate. Each such gate gets a copy for each group
# of nearby registers, so that the free tree above the gates runs the distance.
set copies 0
set split 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend pins [list $iterm $x $y]
  }
  if {[llength $pins] == 0} continue
  # Registers in different gaps of the east column never share a copy, whose gated net would run round a strip
  ::channel_zones
  set by_zone [dict create]
  foreach pin $pins {
    dict lappend by_zone [::channel_zone [lindex $pin 1] [lindex $pin 2]] $pin
  }
  set groups {}
  dict for {zone members} $by_zone { set groups [concat $groups [gate_groups $members]] }

  # The gate keeps the first group, and each other group gets a copy of its own
  set index 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $group {
      set sum_x [expr {$sum_x + [lindex $pin 1]}]
      set sum_y [expr {$sum_y + [lindex $pin 2]}]
    }
    set x [expr {round($sum_x / [llength $group])}]
    set y [expr {round($sum_y / [llength $group])}]
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
      if {$inst eq "NULL"} { utl::error FLW 961 "clock gates: a copy of [$gate getName] could not be made" }
      foreach pin {CLK GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
      if {$net eq "NULL"} { utl::error FLW 962 "clock gates: the net of a copy of [$gate getName] could not be made" }
      [$inst findITerm GCLK] connect $net
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
  if {$index > 1} { incr split }
}
puts "clock gates: $split of [llength $gates] gates split by location into $copies copies, groups of at most $::gate_group_size registers within $::gate_group_span um"
