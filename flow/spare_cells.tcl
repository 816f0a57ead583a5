# rv40_recon spare cell groups for metal-only changes
#
# The specification's section on spare cells gives the rule: every standard cell has a group within 150 um, measured
# as a route round the macros. Groups stand on a staggered lattice (every 220 um along rows 110 um apart, alternate
# rows offset by 110 um, so that every point lies within 110 um of a lattice point) over the areas where logic
# stands, and each channel between facing strips has groups of its own in its register bands, at its east end and
# its middle. Where the logic stands is read from a trial global placement of this very netlist and floorplan, made
# here and thrown away (the stage's own global placement starts again from the core's centre). scripts/spare_groups.py
# keeps each lattice point with a cell of the trial within 110 um round the macros, moves each group to the nearest
# free row position (clear of the macro halos, the port-register windows, the closed channel interiors, the fixed
# registers and the power grid's TopMetal1 straps with their via stacks) and adds a group beside any cell of the trial
# that is still farther than 110 um from one, which leaves 40 um for the stage's placement to differ from the trial.
#
# A group is 18 cells in one row: two scan flip-flops with asynchronous reset behind their own clock gate, 2 nand2,
# 2 nor2, 2 inverters, a mux2, an xnor2, an a21oi, an o21ai, a buf_4, three tielo and one tiehi, none driving more
# than 8 inputs. The tie values give each gate the state of least leakage in the typical library (nor2 and buf_4
# high, the rest low). The gate's enable is tied low and its test enable is on scan_en; its clock is the core clock,
# or the APB clock in the APB registers' region, joined here so that the tree builder takes the gate like a
# functional one. The flip-flops' D inputs are tied low, their resets are on the domain's reset net, and the scan
# stitch takes them into the chains by location. Every spare cell is fixed; the ties and gates are held from the
# repairs, and the flip-flops and clock gates, whose pins the tree builder and the hold repair connect, are checked
# by the final stage instead (flow/spare_check.tcl).

source $::env(PROJECT_DIR)/flow/reset_nets.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_DIR)/flow/spare_list.tcl

proc um {value} { format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

# Trial global placement, to see where the logic stands, with the stage's own settings
# Each trial starts from the cells' places as the stage found them, and puts them back afterwards, so that the stage's
# own global placement starts from the same state as the last trial.
proc ::spare_save_places {} {
  set ::spare_saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lappend ::spare_saved [list $inst {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}
proc ::spare_restore_places {} {
  foreach entry $::spare_saved {
    lassign $entry inst x y status
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}
proc ::spare_trial_placement {} {
  set trial_args [list -density [place_density_with_lb_addon] -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -force_center_initial_place \
    -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)]
  if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend trial_args -routability_driven }
  global_placement {*}$trial_args
}

# Write what the plan needs
proc ::spare_plan_input {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $path w]
  set core [$block getCoreArea]
  puts $stream "core [box_um $core]"
  set row_box [[lindex [$block getRows] 0] getBBox]
  puts $stream "site [um [[[lindex [$block getRows] 0] getSite] getWidth]] [um [expr {[$row_box yMax] - [$row_box yMin]}]]"
  foreach row [$block getRows] {
    puts $stream "row [box_um [$row getBBox]] [$row getOrient]"
  }
  foreach {role master ties} $::spare_cells {
    puts $stream "cell $role [um [[$db findMaster $master] getWidth]]"
  }
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $stream "macro [box_um [$inst getBBox]] [expr {[$inst getOrient] eq "R0" ? 0 : 1}]"
    } elseif {[$inst isFixed]} {
      puts $stream "fixed [box_um [$inst getBBox]]"
    } else {
      set box [$inst getBBox]
      puts $stream "cell_at [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
      incr cells
    }
  }
  # The closed channels between facing strips are written as channels, whose register bands take groups
  set facing [lmap interior $::channel_interiors { lindex $interior 0 }]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [lsearch -exact $facing $blockage] >= 0} continue
    puts $stream "blocked [box_um [$blockage getBBox]]"
  }
  # The bay beyond its open part closes after global placement (flow/channel_ties.tcl)
  if {[llength $::channel_bay]} {
    lassign $::channel_bay bx0 bx1 by0 by1
    puts $stream "blocked [um [expr {$bx0 + int($::bay_open * $dbu)}]] [um $by0] [um $bx1] [um $by1]"
  }
  foreach window $::port_windows {
    puts $stream "window [lmap value $window { um $value }]"
  }
  foreach interior $::channel_interiors band_top [lmap {t m b} $::channel_bands { set t }] \
      band_bottom [lmap {t m b} $::channel_bands { set b }] band_middle [lmap {t m b} $::channel_bands { set m }] {
    lassign $interior blockage x0 x1 y0 y1
    puts $stream [list channel [um $x0] [um $x1] [um $y0] [um $y1] [um [lindex $band_top 0]] [um [lindex $band_top 1]] \
      [um [lindex $band_bottom 0]] [um [lindex $band_bottom 1]] [um [lindex $band_middle 0]] [um [lindex $band_middle 1]]]
  }
  foreach box [[lindex $::apb_region 0] getBoundaries] {
    puts $stream "apb [box_um $box]"
  }
  # The ECO revision's cells stand beside the pins that it moves (the reference bus on the east third of the north
  # edge) and along the way from there to where the base has them (its buffers on the long nets to the base's port
  # registers), so points every 40 um from each moved pin's base place to its ECO place, 12 um inside the core,
  # count as cells
  set base_pins [dict create]
  set eco_points [dict create]
  foreach {file kind} [list $::env(PIN_POSITIONS) base $::env(PROJECT_DIR)/tests/cases/pins_release_1_2_eco.txt eco] {
    set pins [open $file]
    while {[gets $pins line] >= 0} {
      if {[string match #* $line] || [llength $line] != 4} continue
      lassign $line name layer x y
      if {$kind eq "base"} {
        dict set base_pins $name [list $x $y]
      } elseif {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [list $x $y]} {
        lassign [expr {[dict exists $base_pins $name] ? [dict get $base_pins $name] : [list $x $y]}] x0 y0
        set steps [expr {max(1, int((abs($x - $x0) + abs($y - $y0)) / 40.0))}]
        for {set step 0} {$step <= $steps} {incr step} {
          set px [expr {$x0 + ($x - $x0) * $step / double($steps)}]
          set py [expr {$y0 + ($y - $y0) * $step / double($steps)}]
          set cx [expr {min(max($px, [um [$core xMin]] + 12.0), [um [$core xMax]] - 12.0)}]
          set cy [expr {min(max($py, [um [$core yMin]] + 12.0), [um [$core yMax]] - 12.0)}]
          dict set eco_points [format "%.0f %.0f" $cx $cy] 1
        }
      }
    }
    close $pins
  }
  foreach point [dict keys $eco_points] { puts $stream "cell_at $point" }
  # TopMetal1 straps, whose via stacks reach Metal1 at every rail
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        if {[[$sbox getTechLayer] getName] ne "TopMetal1"} continue
        if {[$sbox getDX] >= [$sbox getDY]} continue
        puts $stream "strap [um [$sbox xMin]] [um [$sbox xMax]]"
      }
    }
  }
  close $stream
  puts "spare: trial global placement of $cells cells written to [file tail $path]"
}

# Plan the groups
proc ::spare_plan {input output args} {
  if {[catch {exec python3 $::env(PROJECT_DIR)/scripts/spare_groups.py plan $input $output {*}$args} message]} {
    puts $message
    utl::error FLW 991 "spare: the plan of the spare groups failed"
  }
  puts $message
}

# Make the groups of a plan, with their ties, clocks, resets and scan enables
proc ::spare_make {plan} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock_nets [dict create core [[$block findBTerm clk] getNet] apb [[$block findBTerm apb_pclk] getNet]]
  set reset_nets [dict create core [::reset_net u_core_reset] apb [::reset_net u_apb_reset]]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set rows [$block getRows]
  set groups 0
  set stream [open $plan r]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] ne "group"} continue
    lassign $line - index domain row_index
    set xs [lrange $line 4 end]
    set row [lindex $rows $row_index]
    set y [[$row getBBox] yMin]
    set prefix [format "spare_g%03d" $index]
    set made [dict create]
    foreach {role master ties} $::spare_cells x $xs {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {int(round($x * $dbu))}] $y
      $inst setPlacementStatus FIRM
      dict set made $role $inst
    }
    foreach role {tielo_0 tielo_1 tielo_2 tiehi} {
      set net [odb::dbNet_create $block ${prefix}_${role}_net]
      [[dict get $made $role] findITerm [expr {$role eq "tiehi" ? "L_HI" : "L_LO"}]] connect $net
    }
    foreach {role master ties} $::spare_cells {
      foreach {pin tie} $ties {
        [[dict get $made $role] findITerm $pin] connect [$block findNet ${prefix}_${tie}_net]
      }
    }
    set gate [dict get $made gate]
    set gated [odb::dbNet_create $block ${prefix}_gclk]
    [$gate findITerm CLK] connect [dict get $clock_nets $domain]
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated
    foreach role {ff_0 ff_1} {
      set flop [dict get $made $role]
      [$flop findITerm CLK] connect $gated
      [$flop findITerm SCE] connect $scan_enable
      [$flop findITerm RESET_B] connect [dict get $reset_nets $domain]
    }
    foreach {role master ties} $::spare_cells {
      if {$role ni {ff_0 ff_1 gate}} { [dict get $made $role] setDoNotTouch 1 }
    }
    foreach role {tielo_0 tielo_1 tielo_2 tiehi} { [$block findNet ${prefix}_${role}_net] setDoNotTouch 1 }
    incr groups
  }
  close $stream
  global_connect
  puts "spare: $groups groups of [file tail $plan] made and fixed"
}

# Two passes: the groups of the first plan stand through a second trial, which places the logic round them as the
# stage's global placement will, and the second plan adds groups beside the cells that are still too far
set plan_dir $::env(RESULTS_DIR)
::spare_save_places
::spare_trial_placement
::spare_plan_input $plan_dir/spare_plan_input.txt
::spare_restore_places
::spare_plan $plan_dir/spare_plan_input.txt $plan_dir/spare_plan_1.txt
::spare_make $plan_dir/spare_plan_1.txt
::spare_trial_placement
::spare_plan_input $plan_dir/spare_plan_input_2.txt
::spare_restore_places
::spare_plan $plan_dir/spare_plan_input_2.txt $plan_dir/spare_plan_2.txt --existing $plan_dir/spare_plan_1.txt
::spare_make $plan_dir/spare_plan_2.txt
set stream [open $plan_dir/spare_plan.txt w]
foreach part {spare_plan_1.txt spare_plan_2.txt} {
  set source [open $plan_dir/$part r]
  puts -nonewline $stream [read $source]
  close $source
}
close $stream
