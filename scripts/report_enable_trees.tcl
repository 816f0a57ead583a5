# rv40_recon scan enable and reset tree report

set modes {func shift}
set corners {slow fast}
set mode_trees {func {core_reset apb_reset} shift {scan_en core_reset apb_reset}}
set synchronizers {core_reset u_core_reset apb_reset u_apb_reset}

proc fail_run {message} {
  puts "enable trees: $message"
  puts "enable trees: FAIL"
  exit 1
}

proc input_file {variable {suffix ""}} {
  if {![info exists ::env($variable)]} { fail_run "$variable is not set" }
  set path $::env($variable)$suffix
  if {![file readable $path]} { fail_run "$variable: $path is missing" }
  return $path
}

# Name the views of each corner, and the parasitics by the corner of the cells
proc cell_corner {corner} {
  dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner
}
proc liberty_files {corner} {
  set cells [cell_corner $corner]
  set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set files [list [input_file PLATFORM_DIR /lib/sg13g2_stdcell_$cells.lib]]
  foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend files [input_file SRAM_DIR /lib/${memory}_$memories.lib]
  }
  return $files
}

# Run each mode and corner in a session of its own, since a session holds one set of constraints
if {![info exists ::env(TREE_MODE)]} {
  input_file DEF
  foreach mode $modes { input_file SDC_DIR /rv40_recon_$mode.sdc }
  foreach corner $corners {
    input_file SPEF_DIR /[cell_corner $corner].spef
    liberty_files $corner
  }
  set results [dict create]
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      puts "enable trees: $mode mode, $corner corner"
      set session [open |[list env TREE_MODE=$mode TREE_CORNER=$corner [info nameofexecutable] \
        -threads [thread_count] -exit [info script] 2>@ stderr]]
      set figures 0
      set shape {^tree: (\S+) \S+ slow depth (\d+) buffers (\d+) sinks (\d+) fanout (\d+) latest (\S+) ns delay (\S+) ns slew (\S+) ns$}
      set slack_line {^tree: (\S+) \S+ \S+ (recovery|removal|setup|hold) (-?[0-9.]+|untimed)( |$)}
      while {[gets $session line] >= 0} {
        puts $line
        if {[regexp $shape $line -> tree depth buffers sinks fanout latest delay slew]} {
          foreach key {depth buffers sinks fanout latest delay slew} { dict set results "$tree $mode" $key [set $key] }
          incr figures
        } elseif {[regexp $slack_line $line -> tree check slack]} {
          dict set results "$tree $mode" $check $slack
          incr figures
        }
      }
      set expected [expr {[llength [dict get $mode_trees $mode]] * ($corner eq "slow" ? 2 : 1)}]
      if {[catch {close $session}] || $figures != $expected} { lappend failed "$mode/$corner" }
    }
  }

  # Tabulate each tree in each mode
  set columns {depth buffers sinks fanout latest delay slew recovery removal setup hold}
  puts "enable trees: times in ns on [file tail $::env(DEF)]"
  puts [format "%-10s %-5s %5s %7s %6s %6s %7s %7s %6s %8s %8s %8s %8s" tree mode {*}$columns]
  dict for {key values} $results {
    set row {}
    foreach column $columns {
      if {[dict exists $values $column]} { lappend row [dict get $values $column] } else { lappend row - }
    }
    puts [format "%-10s %-5s %5s %7s %6s %6s %7s %7s %6s %8s %8s %8s %8s" {*}$key {*}$row]
  }

  if {[llength $failed]} {
    puts "enable trees: sessions failed or incomplete: $failed"
    puts "enable trees: FAIL"
    exit 1
  }
  puts "enable trees: PASS"
  exit 0
}

set mode $::env(TREE_MODE)
set corner $::env(TREE_CORNER)
set label "$mode $corner"

# Read the layout, the corner's Liberty and parasitics, and the mode's constraints
read_lef [input_file PLATFORM_DIR /lef/sg13g2_tech.lef]
read_lef [input_file PLATFORM_DIR /lef/sg13g2_stdcell.lef]
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef [input_file SRAM_DIR /lef/$memory.lef]
}
foreach file [liberty_files $corner] { read_liberty $file }
read_def [input_file DEF]
# The port budgets count from the mean arrival at the registers only once the constraints know of a tree
set ::clock_tree_built 1
read_sdc [input_file SDC_DIR /rv40_recon_$mode.sdc]
read_spef [input_file SPEF_DIR /[cell_corner $corner].spef]
set_propagated_clock [all_clocks]

# Stop where the parasitics do not fit the layout
# A SPEF of another layout leaves nets without parasitics, which the timer only warns of. Input ports and cell
# outputs that drive nothing carry no wire and are let pass.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial -1
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially} $name -> partial]} break
  if {$name eq "" || [string match Found* $name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} continue
  # A cell output that drives nothing carries no wire either (a repair can leave such a buffer), nor does a spare
  # group's output, which is on no net at all
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] == 1} continue
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash > 0 && $inst ne "NULL"} {
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} continue
  }
  lappend unannotated $name
}
if {$partial < 0} { fail_run "$label: cannot read the parasitic annotation" }
if {$partial > 0 || [llength $unannotated]} {
  fail_run "$label: the parasitics do not fit the layout, [llength $unannotated] nets are without\
    and $partial partly without (first [lindex $unannotated 0])"
}

set block [ord::get_db_block]

# Find the output mux of a reset synchronizer, which test_mode switches to the reset port
# Repair may buffer the flip-flop outputs, so the search follows buffers up to the mux.
proc reset_mux {synchronizer} {
  set block [ord::get_db_block]
  set test_net [[$block findBTerm test_mode] getNet]
  set muxes {}
  foreach inst [$block getInsts] {
    if {![string match $synchronizer.* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set queue [list [$iterm getNet]]
      while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          set cell [$load getInst]
          set master [[$cell getMaster] getName]
          if {[regexp {^sg13g2_buf_} $master] && [[$cell findITerm X] getNet] ne "NULL"} {
            lappend queue [[$cell findITerm X] getNet]
          } elseif {[regexp {^sg13g2_mux2_} $master] && [[$cell findITerm S] getNet] eq $test_net} {
            lappend muxes [$cell getName]
          }
        }
      }
    }
  }
  set muxes [lsort -unique $muxes]
  if {[llength $muxes] != 1} { fail_run "$::label: $synchronizer has [llength $muxes] output muxes on test_mode ($muxes)" }
  return [$block findInst [lindex $muxes 0]]
}

# Walk a tree from its root net through every buffer, inverter and delay cell
proc walk_tree {root} {
  set buffers 0
  set depth 0
  set fanout 0
  set sinks {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    set depth [expr {max($depth, $level)}]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # Leave out antenna diodes, which load the net but are no sinks
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      incr loads
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [$master getName]]} {
        incr buffers
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [expr {$level + 1}]] }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    set fanout [expr {max($fanout, $loads)}]
  }
  return [dict create buffers $buffers depth $depth fanout $fanout sinks $sinks]
}

proc timer_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { fail_run "$::label: timer has no pin $name" }
  return $pin
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Report the worst path of one check, or untimed where the constraints time none
proc report_worst {tree check pins arguments} {
  set delay [dict get {recovery max setup max removal min hold min} $check]
  set ends [find_timing_paths {*}$arguments -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    # The shift constraints time scan_en from its pin, so an untimed enable means the walk stopped short
    if {$tree eq "scan_en"} { fail_run "$::label: scan_en $check untimed at [llength $pins] pins" }
    puts "tree: $tree $::label $check untimed at [llength $pins] pins"
    return
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![finite $slack]} { fail_run "$::label: cannot read the $check slack of $tree ('$slack')" }
  puts [format "tree: %s %s %s %.3f ns from %s to %s" $tree $::label $check $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

foreach tree [dict get $mode_trees $mode] {

  # Find the root net and its driver
  if {$tree eq "scan_en"} {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail_run "$label: no net on port scan_en" }
    set root [$port getNet]
    set driver scan_en
  } else {
    set mux [reset_mux [dict get $synchronizers $tree]]
    set output [$mux findITerm X]
    set root [$output getNet]
    set driver "[$mux getName]/X"
  }
  set walk [walk_tree $root]
  set sinks [dict get $walk sinks]
  if {![llength $sinks]} { fail_run "$label: $tree tree from [$root getName] reaches no sinks" }
  puts "tree: $tree $label root net [$root getName] driven by $driver"

  # Take the latest arrival and worst slew at the sinks
  if {$corner eq "slow"} {
    set root_pin [timer_pin $driver]
    set root_arrival [tcl::mathfunc::max [get_property $root_pin arrival_max_rise] [get_property $root_pin arrival_max_fall]]
    if {![finite $root_arrival]} { fail_run "$label: no arrival at $driver" }
    set latest -1e6
    set latest_pin ""
    set worst_slew 0.0
    set slew_pin ""
    foreach name $sinks {
      set pin [timer_pin $name]
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      set slew [get_property $pin slew_max]
      if {![finite $rise] || ![finite $fall] || ![finite $slew]} {
        fail_run "$label: $tree sink $name has no arrival or slew ('$rise', '$fall', '$slew')"
      }
      set arrival [expr {max($rise, $fall)}]
      if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
      if {$slew > $worst_slew} { set worst_slew $slew; set slew_pin [get_full_name $pin] }
    }
    puts [format "tree: %s %s depth %d buffers %d sinks %d fanout %d latest %.3f ns delay %.3f ns slew %.3f ns" \
      $tree $label [dict get $walk depth] [dict get $walk buffers] [llength $sinks] [dict get $walk fanout] \
      $latest [expr {$latest - $root_arrival}] $worst_slew]
    puts "tree: $tree $label latest at $latest_pin, worst slew at $slew_pin"
  }

  # Report the slack of the scan enable at its sinks, and of each reset at its asynchronous pins
  set pins [lmap name $sinks { timer_pin $name }]
  if {$tree eq "scan_en"} {
    set check [dict get {slow setup fast hold} $corner]
    report_worst $tree $check $pins [list -from [get_ports scan_en]]
  } else {
    set asynchronous {}
    foreach pin $pins {
      if {"recovery" in [lmap edge [get_timing_edges -to $pin] { $edge role }]} { lappend asynchronous $pin }
    }
    if {![llength $asynchronous]} { fail_run "$label: $tree reaches no asynchronous reset pins" }
    set check [dict get {slow recovery fast removal} $corner]
    report_worst $tree $check $asynchronous {}
  }
}
exit 0
