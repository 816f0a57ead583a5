# rv40_recon placed timing by unit

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc start_pin {path_end} {
  get_full_name [[[$path_end path] start_path] pin]
}

# Summary
set report [open $::env(REPORT) w]
puts $report [format "setup wns %.3f ns, tns %.2f ns, hold wns %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Worst path into each unit
# An endpoint belongs to the unit whose instance name it begins with, a port to its interface.
set worst [dict create]
set failing [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max 100] {
  set end_pin [get_full_name [$path_end pin]]
  set unit [lindex [split $end_pin .] 0]
  if {![string match u_* $unit]} { set unit "port [regsub {\[.*} $end_pin {}]" }
  if {[$path_end slack] < 0} { dict incr failing $unit }
  if {[dict exists $worst $unit]} continue
  dict set worst $unit [list [$path_end slack] [start_pin $path_end] $end_pin]
}
puts $report ""
puts $report [format "%-28s %9s %9s  %s" "endpoint unit" "slack ns" "failing" "startpoint -> endpoint"]
foreach {unit entry} $worst {
  lassign $entry slack start end
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $report [format "%-28s %9.3f %9d  %s -> %s" $unit [sta::time_sta_ui $slack] $count $start $end]
}

# Port paths against the base and the relocated budgets
# The relocated budgets add 10% of the core period outside the block on the reference and pixel ports.
set core_period [sta::time_sta_ui [[lindex [get_clocks core_clk] 0] period]]
puts $report ""
puts $report [format "%-22s %-6s %12s %12s %12s" interface side "base budget" "base slack" "eco slack"]
foreach {interface pattern base eco} {
  syntax    syn_* 0.40 0.40
  reference ref_* 0.45 0.55
  pixels    pix_* 0.40 0.50
} {
  foreach side {input output} {
    set ports [get_ports $pattern -filter "direction == $side"]
    set option [expr {$side eq "input" ? "-from" : "-to"}]
    set path_end [lindex [find_timing_paths -path_delay max $option $ports -sort_by_slack] 0]
    if {$path_end eq ""} continue
    set slack [sta::time_sta_ui [$path_end slack]]
    set eco_slack [expr {$slack - ($eco - $base) * $core_period}]
    puts $report [format "%-22s %-6s %11.0f%% %12.3f %12.3f" $interface $side [expr {100 * $base}] $slack $eco_slack]
  }
}

# Full paths of the worst ends
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
puts "timing: wrote $::env(REPORT)"
