# rv40_recon port registers held at the registers' mean clock arrival
#
# The chip balances its neighbours' trees to the block's arrivals, which must stay within 0.1 ns of release 1.1's.
# Release 1.1's port registers arrived at about the registers' mean; in release 1.2's first release build the
# reference interface's came 0.06 ns before the mean and 0.107 ns before 1.1's at the slow corner. The estimates
# after the tree do not show that lead (there the same registers came 0.014 ns after the mean), so the routed
# database is measured on its extracted wires. A group that leads the mean by more than the aim gets a buffer on
# each of its leaf nets, which delays it by one stage; the caller places and routes the new buffers.

# Clock pins of the registers that an interface's inputs reach or that drive its outputs
proc ::port_register_clocks {patterns} {
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  set clocks {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_*dfr* [get_property $cell ref_name]]} continue
    foreach clock [get_pins -of_objects $cell -filter "is_register_clock == 1"] { dict set clocks [get_full_name $clock] 1 }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_*dfr* [get_property $cell ref_name]]} continue
    if {![get_property $pin is_register_clock]} continue
    dict set clocks [get_full_name $pin] 1
  }
  return [dict keys $clocks]
}

# Mean arrival of the rising edge, midway between early and late
# With the slow and fast corners loaded, the early value is the fast corner's and the late one the slow corner's, so
# the figure lies between the corners; it serves only against the registers' mean taken the same way. In the release
# build the reference registers led that mean by 0.034 ns here, and by 0.06 ns at the slow corner in sign-off.
proc ::mean_clock_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set pin [get_pins $name]
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc ::hold_port_registers_at_mean {aim} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks core_clk]] < 0} continue
    if {[string match */A_CLK [get_full_name $pin]]} continue
    lappend registers [get_full_name $pin]
  }
  set mean [mean_clock_arrival $registers]
  set added 0
  foreach {interface patterns} {syntax {syn_*} reference {ref_*} pixels {pix_*}} {
    set pins [port_register_clocks $patterns]
    if {![llength $pins]} { utl::error FLW 941 "port clocks: no port registers found for $interface" }
    set before [mean_clock_arrival $pins]
    if {$before >= $mean - $aim} {
      puts [format "port clocks: %s port registers (%d) at %.3f ns against the registers' mean %.3f ns, left" \
        $interface [llength $pins] $before $mean]
      continue
    }
    # One buffer for each leaf net, at the centre of its port registers
    set leaves [dict create]
    foreach name $pins { dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $name]]] $name }
    dict for {net loads} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach name $loads {
        lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $loads] -location $location \
        -buffer_name clock_port_delay -net_name clock_port_delay
      incr added
    }
    puts [format "port clocks: %s port registers (%d) at %.3f ns against the registers' mean %.3f ns get %d leaf buffers" \
      $interface [llength $pins] $before $mean [dict size $leaves]]
  }
  return $added
}

# Port registers held at release 1.1's arrivals, which the chip balances its neighbours to
# Release 1.3's tree brought the port registers up to 0.103 ns before release 1.1's arrivals at the slow corner while
# they stayed within 0.05 ns of the registers' mean, so the aim is 1.1's own figure (the clock-tree check's lines of
# its release build in tests/cases). The slow corner's late arrival carries the functional constraints' late derate of
# 1.05, so the nominal arrival that sign-off's check takes midway between early and late is the late one over 1.05. A
# group that leads by more than half of a leaf buffer's 0.145 ns gets one on each of its leaf nets.
proc ::release_port_arrivals {path} {
  set found [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^clock tree: func slow port registers (\w+): \d+, mean ([0-9.]+) ns} $line -> interface mean]} {
      dict set found $interface $mean
    }
  }
  close $file
  foreach interface {syntax reference pixels} {
    if {![dict exists $found $interface]} { utl::error FLW 943 "port clocks: no $interface arrival in $path" }
  }
  return $found
}

proc ::hold_port_registers_at_release {path late_derate aim} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set targets [release_port_arrivals $path]
  set added 0
  foreach {interface patterns} {syntax {syn_*} reference {ref_*} pixels {pix_*}} {
    set pins [port_register_clocks $patterns]
    if {![llength $pins]} { utl::error FLW 941 "port clocks: no port registers found for $interface" }
    set sum 0.0
    foreach name $pins { set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise] / $late_derate}] }
    set before [expr {$sum / [llength $pins]}]
    set target [dict get $targets $interface]
    if {$before >= $target - $aim} {
      puts [format "port clocks: %s port registers (%d) at %.3f ns against release 1.1's %.3f ns at slow, left" \
        $interface [llength $pins] $before $target]
      continue
    }
    set leaves [dict create]
    foreach name $pins { dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $name]]] $name }
    dict for {net loads} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach name $loads {
        lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $loads] -location $location \
        -buffer_name clock_port_delay -net_name clock_port_delay
      incr added
    }
    puts [format "port clocks: %s port registers (%d) at %.3f ns against release 1.1's %.3f ns at slow get %d leaf buffers" \
      $interface [llength $pins] $before $target [dict size $leaves]]
  }
  return $added
}

# Port-register arrivals measured as sign-off measures them
# The measure above (this session's extraction, both corners loaded, the late arrival over the late derate) reads
# earlier than sign-off's. Here the routed database goes out as DEF, the open tool extracts it with the
# kit's rules and cut resistances into one SPEF as the sign-off command does (scripts/extract_spef.tcl), with its
# capacitance scaled by 1.12 as sign-off's slow corner scales it, and the project's clock-tree check
# (scripts/check_clock_tree.tcl, in this session's tool as make clock-tree runs it) times it at the slow corner alone with the functional constraints, each arrival
# midway between early and late, as in its comparison with release 1.1. Both figures are printed side by side.
proc ::signoff_port_arrivals {label} {
  set dir $::env(RESULTS_DIR)/port_measure_$label
  file mkdir $dir
  write_def $dir/measure.def
  set env_common [list DEF=$dir/measure.def PLATFORM_DIR=$::env(PLATFORM_DIR) PDK_ROOT=$::env(PDK_ROOT) \
    SRAM_DIR=$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
  if {[catch {exec env {*}$env_common SPEF=$dir/slow_1p08V_125C.spef openroad -no_splash -threads 1 -exit \
      $::env(PROJECT_DIR)/scripts/extract_spef.tcl > $dir/extract.log 2>@1}]} {
    utl::error FLW 944 "port clocks: extraction for the sign-off measure failed ($dir/extract.log)"
  }
  # Sign-off's slow parasitics carry 12% more capacitance than the kit's nominal rules, which moves the tree's
  # arrivals at slow by about 0.08 ns, so the measure's SPEF takes the same scale
  set nominal $dir/slow_1p08V_125C.spef
  file rename -force $nominal $nominal.nominal
  set source [open $nominal.nominal]
  set target [open $nominal w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $target "*C_UNIT 1.12 PF"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  file delete $nominal.nominal
  if {!$scaled} { utl::error FLW 946 "port clocks: no C_UNIT line in $nominal" }
  file mkdir $dir/sdc
  file copy -force $::env(FUNC_SDC_FILE) $dir/sdc/rv40_recon_func.sdc
  # The check's other items (skew and slew limits) do not bear on the measure, so its exit status is not read
  catch {exec env {*}$env_common SPEF_DIR=$dir SDC_DIR=$dir/sdc CLOCK_MODE=func CLOCK_CORNER=slow \
    [info nameofexecutable] -threads 4 -exit $::env(PROJECT_DIR)/scripts/check_clock_tree.tcl > $dir/clock.log 2>@1}
  set found [dict create]
  set file [open $dir/clock.log]
  while {[gets $file line] >= 0} {
    if {[regexp {^clock tree: func slow port registers (\w+): \d+, mean ([0-9.]+) ns} $line -> interface mean]} {
      dict set found $interface $mean
    }
  }
  close $file
  foreach interface {syntax reference pixels} {
    if {![dict exists $found $interface]} { utl::error FLW 945 "port clocks: no $interface arrival in $dir/clock.log" }
  }
  return $found
}

proc ::hold_port_registers_as_signoff {path late_derate aim} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set targets [release_port_arrivals $path]
  set measured [signoff_port_arrivals eco]
  set added 0
  foreach {interface patterns} {syntax {syn_*} reference {ref_*} pixels {pix_*}} {
    set pins [port_register_clocks $patterns]
    if {![llength $pins]} { utl::error FLW 941 "port clocks: no port registers found for $interface" }
    set sum 0.0
    foreach name $pins { set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise] / $late_derate}] }
    set session [expr {$sum / [llength $pins]}]
    set before [dict get $measured $interface]
    set target [dict get $targets $interface]
    puts [format "port clocks: %s port registers (%d) at %.3f ns as sign-off measures, %.3f ns by this session's measure, release 1.1 %.3f ns" \
      $interface [llength $pins] $before $session $target]
    if {$before >= $target - $aim} continue
    set leaves [dict create]
    foreach name $pins { dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $name]]] $name }
    dict for {net loads} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach name $loads {
        lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $loads] -location $location \
        -buffer_name clock_port_delay -net_name clock_port_delay
      incr added
    }
    puts [format "port clocks: %s port registers get %d leaf buffers" $interface [dict size $leaves]]
  }
  return $added
}
