# rv40_recon power grid check

# Check the grid of the floorplan, before any cell sits between the rails
read_db $::env(DB)
set failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "ci: FAIL power grid of $net: $message"
    incr failures
  } else {
    puts "ci: pass power grid of $net"
  }
}
