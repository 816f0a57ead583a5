# rv40_recon synthesis

set out $::env(SYNTH_OUT)
file mkdir $out

# Read the libraries, macros last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }
set_thread_count $::env(SYNTH_THREADS)

# Keep scan-ready flops and the instantiated clock gates
# Only flip-flops with a scan twin may be used, so that every register can be swapped in layout.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register and macro of the source
# Registers that are constant or equal from reset on must stay for the register check of sign-off.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Group cells by unit
# The netlist stays flat, but its cells keep the path of their module for the counts and path reports.
set_keep_hierarchy -all -across

# Read the sources
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
synthesize -stages $out/stages

# Write results
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt

# Count cells by unit
# Buffers and ties are counted apart, as placement removes and rebuilds them.
set netlist [open $out/$::env(SYNTH_TOP).v]
set counts [dict create]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  if {$cell in {module input output wire assign}} continue
  set unit [lindex [split $name .] 0]
  if {[llength [split $name .]] == 1} { set unit top }
  if {[string match RM_IHPSG13_* $cell]} {
    set kind macro
  } elseif {[regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} {
    set kind buffer
  } elseif {[regexp {^sg13g2_s?df} $cell]} {
    set kind register
  } else {
    set kind logic
  }
  dict incr counts $unit,$kind
  dict incr counts total,$kind
}
close $netlist
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-22s %8s %8s %8s %8s" unit logic register buffer macro]
set units [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
foreach unit [concat [lsearch -all -inline -not $units total] total] {
  set row [list $unit]
  foreach kind {logic register buffer macro} {
    lappend row [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
  }
  puts $report [format "%-22s %8s %8s %8s %8s" {*}$row]
}
close $report
