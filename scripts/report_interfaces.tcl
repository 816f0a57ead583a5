# rv40_recon interface slack report

# Group the ports by interface, leaving out the APB clock and reset
set interfaces {syntax {syn_*} reference {ref_*} pixels {pix_*} apb {apb_* irq}}
set excluded {apb_pclk apb_presetn}
set budgets {base_budget eco_budget}
set corners {slow fast}

proc fail_run {message} {
  puts "interfaces: $message"
  puts "interfaces: FAIL"
  exit 1
}

proc input_file {variable {suffix ""}} {
  if {![info exists ::env($variable)]} { fail_run "$variable is not set" }
  set path $::env($variable)$suffix
  if {![file readable $path]} { fail_run "$variable: $path is missing" }
  return $path
}

# Take the constraints of each budget from BASE_SDC and ECO_SDC, or else from SDC_DIR
proc budget_sdc {budget} {
  set variable [dict get {base_budget BASE_SDC eco_budget ECO_SDC} $budget]
  if {[info exists ::env($variable)]} { return [input_file $variable] }
  return [input_file SDC_DIR /[dict get {base_budget rv40_recon_func.sdc eco_budget rv40_recon_eco_func.sdc} $budget]]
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

# Run each budget and corner in a session of its own, since a session holds one set of constraints
if {![info exists ::env(INTERFACE_BUDGET)]} {
  input_file DEF
  foreach budget $budgets { budget_sdc $budget }
  foreach corner $corners {
    input_file SPEF_DIR /[cell_corner $corner].spef
    liberty_files $corner
  }
  set results [dict create]
  set failed {}
  foreach budget $budgets {
    foreach corner $corners {
      puts "interfaces: $budget, $corner corner"
      set session [open |[list env INTERFACE_BUDGET=$budget INTERFACE_CORNER=$corner [info nameofexecutable] \
        -threads [thread_count] -exit [info script] 2>@ stderr]]
      set figures 0
      set enables_clear [expr {!($budget eq "base_budget" && $corner eq "slow")}]
      while {[gets $session line] >= 0} {
        puts $line
        if {[regexp {^interface: port enables: 0 } $line]} { set enables_clear 1 }
        if {[regexp {^interface: \S+ (\S+) (input|output) (setup|hold) \S+ (-?[0-9.]+|untimed)( |$)} $line \
              -> interface direction check slack]} {
          dict set results "$interface $direction" "$budget $check" $slack
          incr figures
        }
      }
      if {[catch {close $session}] || $figures != 2 * [dict size $interfaces] || !$enables_clear} {
        lappend failed "$budget/$corner"
      }
    }
  }

  # Tabulate the worst slack of each interface and direction
  puts "interfaces: worst slack in ns on [file tail $::env(DEF)]"
  puts [format "%-10s %-7s %12s %12s %12s %12s" interface direction "base setup" "base hold" "eco setup" "eco hold"]
  dict for {key columns} $results {
    set row {}
    foreach budget $budgets {
      foreach check {setup hold} {
        if {[dict exists $columns "$budget $check"]} { lappend row [dict get $columns "$budget $check"] } else { lappend row - }
      }
    }
    puts [format "%-10s %-7s %12s %12s %12s %12s" {*}$key {*}$row]
  }

  if {[llength $failed]} {
    puts "interfaces: sessions failed or incomplete: $failed"
    puts "interfaces: FAIL"
    exit 1
  }
  puts "interfaces: PASS"
  exit 0
}

set budget $::env(INTERFACE_BUDGET)
set corner $::env(INTERFACE_CORNER)

# Read the layout, the corner's Liberty and parasitics, and the budget's constraints
read_lef [input_file PLATFORM_DIR /lef/sg13g2_tech.lef]
read_lef [input_file PLATFORM_DIR /lef/sg13g2_stdcell.lef]
foreach memory {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef [input_file SRAM_DIR /lef/$memory.lef]
}
foreach file [liberty_files $corner] { read_liberty $file }
read_def [input_file DEF]
# The port budgets count from the mean arrival at the registers only once the constraints know of a tree
set ::clock_tree_built 1
read_sdc [budget_sdc $budget]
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
if {$partial < 0} { fail_run "$budget $corner: cannot read the parasitic annotation" }
if {$partial > 0 || [llength $unannotated]} {
  fail_run "$budget $corner: the parasitics do not fit the layout, [llength $unannotated] nets are without\
    and $partial partly without (first [lindex $unannotated 0])"
}

# Report the worst path from the inputs and to the outputs of each interface
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]
foreach {interface patterns} $interfaces {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_full_name $port] in $excluded} continue
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  foreach {direction ports option} [list input $inputs -from output $outputs -to] {
    if {![llength $ports]} { fail_run "$budget $corner: no $interface ${direction}s match $patterns" }
    set ends [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts "interface: $budget $interface $direction $check $corner untimed ([llength $ports] ports)"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail_run "$budget $corner: cannot read the slack of $interface ${direction}s ('$slack')"
    }
    puts [format "interface: %s %s %s %s %s %.3f ns from %s to %s" $budget $interface $direction $check $corner $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Each input port's first registers, once: no input port may reach a clock gate's enable in the same cycle, since the
# gate's clock leads its registers' and the port's budget would be shorter than this report shows
if {$budget eq "base_budget" && $corner eq "slow"} {
  set reaching 0
  foreach {interface patterns} $interfaces {
    foreach port [get_ports -quiet $patterns] {
      set name [get_full_name $port]
      if {$name in $excluded || [get_property $port direction] ne "input"} continue
      set registers {}
      set enables {}
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $pin direction] ne "input"} continue
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match sg13g2_*lgcp* $master]} {
          if {[get_property $pin lib_pin_name] ne "SCE"} { lappend enables [get_full_name $pin] }
        } else {
          lappend registers [get_full_name $pin]
        }
      }
      set first [expr {[llength $registers] ? [lindex [lsort $registers] 0] : "none"}]
      puts [format "interface: first registers %s %s: %d, first %s; clock-gate enables %d%s" $interface $name \
        [llength $registers] $first [llength $enables] [expr {[llength $enables] ? " ([lindex $enables 0])" : ""}]]
      if {[llength $enables]} { incr reaching }
    }
  }
  puts "interface: port enables: $reaching input ports reach a clock gate's enable in the same cycle"
  if {$reaching} { exit 1 }
}
exit 0
