# rv40_recon core clock tree check

set modes {func shift}
set corners {slow typical fast}
set max_insertion 3.0
set max_skew 0.6

proc fail_run {message} {
  puts "clock tree: $message"
  puts "clock tree: FAIL"
  exit 1
}

proc input_file {variable {suffix ""}} {
  if {![info exists ::env($variable)]} { fail_run "$variable is not set" }
  set path $::env($variable)$suffix
  if {![file readable $path]} { fail_run "$variable: $path is missing" }
  return $path
}

# Views of each corner, and parasitics named by the corner of the cells
proc cell_corner {corner} {
  dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner
}
proc liberty_files {corner} {
  set cells [cell_corner $corner]
  set memories [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set files [list [input_file PLATFORM_DIR /lib/sg13g2_stdcell_$cells.lib]]
  foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend files [input_file SRAM_DIR /lib/${memory}_$memories.lib]
  }
  return $files
}

# Run each mode and corner in a session of its own, since a session holds one set of constraints
if {![info exists ::env(CLOCK_MODE)]} {
  input_file DEF
  foreach mode $modes { input_file SDC_DIR /rv40_recon_$mode.sdc }
  foreach corner $corners {
    input_file SPEF_DIR /[cell_corner $corner].spef
    liberty_files $corner
  }
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      puts "clock tree: $mode mode, $corner corner"
      if {[catch {exec env CLOCK_MODE=$mode CLOCK_CORNER=$corner [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr}]} {
        lappend failed "$mode/$corner"
      }
    }
  }
  if {[llength $failed]} {
    puts "clock tree: FAIL in $failed"
    exit 1
  }
  puts "clock tree: PASS"
  exit 0
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set label "$mode $corner"
set failures 0
proc check {ok what} {
  puts "clock tree: $::label [expr {$ok ? "pass" : "FAIL"}] $what"
  if {!$ok} { incr ::failures }
}

# Read the layout, the corner's Liberty and parasitics, and the mode's constraints
set liberty [liberty_files $corner]
read_lef [input_file PLATFORM_DIR /lef/sg13g2_tech.lef]
read_lef [input_file PLATFORM_DIR /lef/sg13g2_stdcell.lef]
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef [input_file SRAM_DIR /lef/$memory.lef]
}
foreach file $liberty { read_liberty $file }
read_def [input_file DEF]
set sdc [input_file SDC_DIR /rv40_recon_$mode.sdc]
# The port budgets count from the mean arrival at the registers only once the constraints know of a tree
set ::clock_tree_built 1
read_sdc $sdc
read_spef [input_file SPEF_DIR /[cell_corner $corner].spef]
set_propagated_clock [all_clocks]
# The constraints take the spare groups' gates as enabled, as a metal-only change that uses a group would clock it, so
# their flip-flops count as sinks in both modes
puts "clock tree: $label: [llength [get_pins -quiet spare_g*_gate/GATE]] spare gates, taken as enabled by the constraints"

# Trace the core clock network from its port
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail_run "no net on port clk" }
set queue [list [list [$port getNet] 0]]
set seen [dict create]
set tree_pins {}
set register_sinks {}
set macro_sinks {}
set buffers 0
set gates 0
set depth 0
set unexpected {}
set root_loads {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set depth [expr {max($depth, $level)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set name "[$inst getName]/$pin"
    lappend tree_pins [list $name [$master getName] $pin]
    if {[$iterm isOutputSignal]} continue
    if {$level == 0} { lappend root_loads [$master getName] }
    if {[$master isBlock]} {
      if {$pin eq "A_CLK"} { lappend macro_sinks $name } else { lappend unexpected $name }
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      incr buffers
      set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
      if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [expr {$level + 1}]] }
    } elseif {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
      incr gates
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $level] }
    } elseif {[get_property [sta::find_pin $name] is_register_clock]} {
      lappend register_sinks $name
    } else {
      lappend unexpected $name
    }
  }
}
set sinks [concat $register_sinks $macro_sinks]
puts [format "clock tree: %s: %d registers and %d SRAM clock pins, %d buffers and inverters, %d clock gates, %d buffer levels" \
  $label [llength $register_sinks] [llength $macro_sinks] $buffers $gates $depth]
check [expr {[llength $unexpected] == 0}] "clock reaches only tree cells and clock pins ([llength $unexpected] other pins[expr {[llength $unexpected] ? ", first [lindex $unexpected 0]" : ""}])"
check [expr {[llength $macro_sinks] == 14}] "[llength $macro_sinks] of 14 SRAM clock pins on the core clock"

# A built tree drives its sinks through buffers, never straight from the port
set root_sinks [llength [lsearch -all -inline -not -regexp $root_loads {^sg13g2_(buf|inv)_}]]
if {$buffers == 0 || $root_sinks > 0} {
  fail_run "$label: no clock tree built ($buffers buffers, port clk drives $root_sinks sinks and gates directly)"
}

# Insertion delay and skew of the rising edge, over registers and SRAMs together
# Each arrival is taken midway between its early and late value, so the derates of the constraints cancel.
set arrivals {}
foreach name $sinks {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { fail_run "$label: timer has no pin $name" }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail_run "$label: no clock arrival at $name ('$early', '$late')"
  }
  lappend arrivals [list [expr {($early + $late) / 2.0}] $name]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
check [expr {$latest <= $max_insertion}] [format "insertion delay %.3f ns at %s, limit %.1f ns" $latest $latest_pin $max_insertion]
check [expr {$skew <= $max_skew}] [format "skew %.3f ns (%.3f ns at %s to %.3f ns), limit %.1f ns" $skew $earliest $earliest_pin $latest $max_skew]
set macro_arrivals {}
set register_arrivals {}
foreach entry $arrivals {
  if {[lindex $entry 1] in $macro_sinks} {
    lappend macro_arrivals [lindex $entry 0]
  } else {
    lappend register_arrivals [lindex $entry 0]
  }
}
puts [format "clock tree: %s: registers from %.3f to %.3f ns, SRAM clock pins from %.3f to %.3f ns" $label \
  [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] \
  [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]

# Clock arrival at the port registers of each interface
# A port register is a flip-flop whose data pin is reached from the interface's inputs, or one that drives its
# outputs. Data pins are told apart from the asynchronous resets by their setup check.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
proc port_register_clock {cell} {
  if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [get_property $cell is_macro]} {
    return ""
  }
  set clock_pins [get_pins -of_objects $cell -filter is_register_clock]
  if {[llength $clock_pins] != 1} { return "" }
  return [get_full_name [lindex $clock_pins 0]]
}
proc has_setup_check {pin} {
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] eq "setup"} { return 1 }
  }
  return 0
}
foreach {interface patterns} {syntax {syn_*} reference {ref_*} pixels {pix_*} apb {apb_* irq} scan {scan_in* scan_out*}} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }

  # Collect the registers behind the inputs and ahead of the outputs
  set port_clock_pins [dict create]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[get_property $pin direction] ne "input" || ![has_setup_check $pin]} continue
      set clock_pin [port_register_clock [get_cells -of_objects $pin]]
      if {$clock_pin ne ""} { dict set port_clock_pins $clock_pin 1 }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} continue
      set clock_pin [port_register_clock [get_cells -of_objects $pin]]
      if {$clock_pin ne ""} { dict set port_clock_pins $clock_pin 1 }
    }
  }
  if {![dict size $port_clock_pins]} {
    check 0 "port registers of $interface: none found from [llength $inputs] inputs and [llength $outputs] outputs"
    continue
  }

  # Take each arrival midway between early and late, as for the tree
  set times {}
  foreach name [dict keys $port_clock_pins] {
    set pin [sta::find_pin $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail_run "$label: no clock arrival at port register $name ('$early', '$late')"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  puts [format "clock tree: %s port registers %s: %d, mean %.3f ns, earliest %.3f ns, latest %.3f ns" $label $interface \
    [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Clock-path slew limit of the constraints, or else the kit's Liberty limits
set clock_limit ""
set constraints [open $sdc]
while {[gets $constraints line] >= 0} {
  if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
  if {![regexp {\s(\d+(\.\d*)?)(\s|$)} $line -> clock_limit]} { fail_run "$label: cannot read the limit in '$line'" }
}
close $constraints
set kit_limits [dict create]
foreach file $liberty {
  set stream [open $file]
  set cell ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} { set pin ""; continue }
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)} $line -> kind pin]} continue
    if {![regexp {max_transition} $line]} continue
    if {![regexp {^\s*(default_)?max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;} $line -> default value] ||
        ![string is double -strict $value]} {
      fail_run "$label: cannot read '[string trim $line]' in $file"
    }
    if {$default ne ""} {
      dict set kit_limits [file tail $file] $value
    } else {
      dict set kit_limits $cell/$pin $value
    }
  }
  close $stream
  if {![dict exists $kit_limits [file tail $file]]} { fail_run "$label: $file sets no default_max_transition" }
}
if {$clock_limit eq ""} {
  puts "clock tree: $label: the constraints set no clock-path slew limit, so the kit's Liberty limits apply"
}

# Every clock gate is the RTL wrapper's cell or a copy that the flow's gate split made of it, or a spare group's gate
# (named spare_) whose enable is tied low by a tie cell, and its test enable comes from scan_en, so that scan shift
# clocks every register behind it
set gates 0
set spares 0
set foreign {}
set untested {}
set scan_port [sta::find_pin scan_en]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*lgcp* $master]} continue
  incr gates
  set name [$inst getName]
  if {[regexp {^spare_g[0-9]+_gate$} $name] && [regexp {^sg13g2_slgcp_} $master]} {
    set enable [[$inst findITerm GATE] getNet]
    set tied 0
    if {$enable ne "NULL"} {
      foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} { set tied 1 }
      }
    }
    if {!$tied} { lappend foreign "$name (enable not tied low)"; continue }
    incr spares
  } elseif {![regexp {gate\.u_cell(_split[0-9]+)?$} $name]} {
    lappend foreign $name
    continue
  }
  if {![regexp {^sg13g2_slgcp_} $master]} { lappend foreign "$name ($master)"; continue }
  set test [$inst findITerm SCE]
  set found 0
  if {$test ne "NULL" && [$test getNet] ne "NULL"} {
    foreach start [get_fanin -to [sta::find_pin $name/SCE] -startpoints_only -trace_arcs all] {
      if {[get_full_name $start] eq "scan_en"} { set found 1 }
    }
  }
  if {!$found} { lappend untested $name }
}
check [expr {$gates > 0 && [llength $foreign] == 0}] \
  "$gates clock gates, every one a clock_gate wrapper's cell or its split copy, or one of $spares spare gates with its enable tied low ([llength $foreign] others)"
foreach name [lrange $foreign 0 9] { puts "clock tree: $label not a wrapper's gate: $name" }
check [expr {[llength $untested] == 0}] "test enable of every clock gate driven from scan_en ([llength $untested] not)"
foreach name [lrange $untested 0 9] { puts "clock tree: $label test enable not from scan_en: $name" }

# Slew at every pin of the tree
set over {}
set worst_slew 0.0
set worst_pin ""
foreach entry $tree_pins {
  lassign $entry name cell port
  set pin [sta::find_pin $name]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { fail_run "$label: no slew at $name ('$slew')" }
  if {$clock_limit ne ""} {
    set limit $clock_limit
  } else {
    set key $cell/$port
    if {[dict exists $kit_limits $key]} {
      set limit [dict get $kit_limits $key]
    } else {
      set library [file tail [lsearch -inline $liberty "*[expr {[string match RM_* $cell] ? $cell : {sg13g2_stdcell}}]_*"]]
      set limit [dict get $kit_limits $library]
    }
  }
  if {$slew > $limit} { lappend over [format "%s %.4f ns against %.4f ns" $name $slew $limit] }
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin $name }
}
check [expr {[llength $over] == 0}] [format "slew at %d clock-tree pins, worst %.3f ns at %s, %d over the limit" \
  [llength $tree_pins] $worst_slew $worst_pin [llength $over]]
foreach line [lrange $over 0 9] { puts "clock tree: $label over: $line" }

puts "clock tree: $label [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
