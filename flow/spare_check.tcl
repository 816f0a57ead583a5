# rv40_recon check of the spare groups at the end of a stage
#
# Every group that the plan made (spare_plan.txt in the results) stands whole: each of its cells has its master and
# the plan's position, is still fixed, and has every input on a driven net; each tie drives at most 8 inputs; the
# flip-flops' D inputs and the gate's enable are on the group's tielo, the flip-flops' clocks on their own gate's
# output (through the tree builder's buffers) and their resets on a net. A repair that used, resized, moved or removed a spare cell, or an open spare input,
# stops the stage.

source $::env(PROJECT_DIR)/flow/spare_list.tcl

proc ::check_spare_cells {label plan} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![file readable $plan]} { utl::error FLW 997 "spare: $label, no plan $plan" }
  set rows [$block getRows]
  # A spare cell that a metal-only change used (flow/metal_eco.tcl) has left its tie
  set used {}
  set change [file join [file dirname $plan] trial_change.txt]
  if {[file readable $change]} {
    set stream [open $change r]
    while {[gets $stream line] >= 0} {
      if {[lindex $line 0] eq "spare"} { lappend used [lindex $line 1] }
    }
    close $stream
    puts "spare: $label, used by the metal-only change: [join $used {, }]"
  }
  set faults {}
  set groups 0
  set cells 0
  set stream [open $plan r]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] ne "group"} continue
    lassign $line - index domain row_index
    set xs [lrange $line 4 end]
    set y [[[lindex $rows $row_index] getBBox] yMin]
    set prefix [format "spare_g%03d" $index]
    incr groups
    foreach {role master ties} $::spare_cells x $xs {
      set inst [$block findInst ${prefix}_$role]
      if {$inst eq "NULL"} { lappend faults "${prefix}_$role is missing"; continue }
      incr cells
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "${prefix}_$role is a [[$inst getMaster] getName], not a $master"
      }
      lassign [$inst getLocation] ix iy
      if {$ix != int(round($x * $dbu)) || $iy != $y} { lappend faults "${prefix}_$role moved to ($ix, $iy)" }
      if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend faults "${prefix}_$role is [$inst getPlacementStatus]"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} { lappend faults "${prefix}_$role/$pin is open"; continue }
        set driven [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driven 1 }
        }
        if {!$driven} { lappend faults "${prefix}_$role/$pin is on [$net getName], which nothing drives" }
      }
      foreach {pin tie} $ties {
        if {"${prefix}_$role" in $used} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne "${prefix}_${tie}_net"} {
          lappend faults "${prefix}_$role/$pin is not on ${prefix}_${tie}_net"
        }
      }
    }
    foreach tie {tielo_0 tielo_1 tielo_2 tiehi} {
      set net [$block findNet ${prefix}_${tie}_net]
      if {$net eq "NULL"} { lappend faults "${prefix}_$tie has no net"; continue }
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads > 8} { lappend faults "${prefix}_$tie drives $loads inputs" }
    }
    set gate [$block findInst ${prefix}_gate]
    if {$gate ne "NULL"} {
      set gated [[$gate findITerm GCLK] getNet]
      foreach flop {ff_0 ff_1} {
        set inst [$block findInst ${prefix}_$flop]
        if {$inst eq "NULL"} continue
        # through the buffers that the tree builder put below the gate
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL" && $net ne $gated} {incr depth} {
          set driver "NULL"
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
          }
          if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
          set net [[$driver findITerm A] getNet]
        }
        if {$gated eq "NULL" || $net ne $gated} {
          lappend faults "${prefix}_$flop is not clocked by its group's gate"
        }
      }
    }
  }
  close $stream
  set extra 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr extra }
  }
  if {$extra != $cells} { lappend faults "[expr {$extra - $cells}] spare cells that the plan does not name" }
  foreach fault [lrange $faults 0 19] { puts "spare: $label, $fault" }
  if {$groups == 0 || [llength $faults]} {
    utl::error FLW 998 "spare: $label, [llength $faults] faults in $groups spare groups"
  }
  puts "spare: $label, $groups groups of [llength [lmap {r m t} $::spare_cells { set r }]] cells whole, fixed, in place and tied"
}
