# Static IR drop of the routed block, from the chip's feed points and from the flow's own source model

set corner $::env(CORNER)
set supply $::env(SUPPLY)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
# The layers' resistances from the technology LEF, as sign-off sets them. The flow's database keeps the values that its
# wire estimates were given (Metal1 1.367 ohm a square against the LEF's 0.135, cuts at a tenth of theirs), which made
# this report's drop 4.5 times sign-off's on the same feed points and currents (run record ir_reconciliation).
proc set_lef_resistances {path} {
  set tech [ord::get_db_tech]
  set layer ""
  set count 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; continue }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
    if {$layer ne "" && [regexp {^\s+RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set object [$tech findLayer $layer]
      if {$object ne "NULL"} { $object setResistance $ohms; incr count }
    }
  }
  close $file
  if {!$count} { puts "ir: no layer resistance in $path"; exit 1 }
  puts [format "ir: %d layer resistances from %s (Metal1 %.3f, Via1 %.1f ohm)" $count [file tail $path] \
    [[$tech findLayer Metal1] getResistance] [[$tech findLayer Via1] getResistance]]
}
set_lef_resistances $::env(TECH_LEF)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
source $::env(SDC)

# Read the feed points of each net from the sign-off configuration
proc feed_points {path net} {
  set points {}
  set in_net 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp "^sources\\.$net = \\\[" $line]} {
      set in_net 1
      continue
    }
    if {$in_net && [regexp {^\]} $line]} {
      break
    }
    if {$in_net && [regexp {\["TopMetal1", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
      lappend points [list $x $y]
    }
  }
  close $file
  return $points
}

# Worst drop of a net from the voltage of every cell pin on it
proc worst_drop {path voltage} {
  set worst 0.0
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    set value [lindex [split $line ,] end]
    if {[string is double -strict $value]} {
      set worst [expr {max($worst, abs($value - $voltage))}]
    }
  }
  close $file
  return $worst
}

# Activity: the analysis's default, or the pin activities of a workload simulation when ACTIVITY names a file that
# sets ::so::activity(pin) to {transitions a second, duty}
set activity "the default activity"
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  # Take only the file's assignments, and apply them to the pins and ports of the same names, with the hierarchy
  # and the pin written with dots
  namespace eval ::so {}
  set file [open $::env(ACTIVITY)]
  while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
      eval $line
    }
  }
  close $file
  set annotated 0
  foreach {objects kind} [list [get_pins -hierarchical *] pin [get_ports *] port] {
    foreach object $objects {
      set name [string map {\\ {} / .} [get_full_name $object]]
      if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        # The file counts transitions a second, the analysis a nanosecond
        set density [expr {$density * 1e-9}]
        if {$kind eq "pin"} {
          set_power_activity -pins $object -density $density -duty $duty
        } else {
          set_power_activity -input_ports $object -density $density -duty $duty
        }
        incr annotated
      }
    }
  }
  set activity "the activity of $annotated pins and ports from [file tail $::env(ACTIVITY)]"
}

# Power of the cells at that activity
report_power > $::env(OUT)/power_$corner.txt
set file [open $::env(OUT)/power_$corner.txt]
set total ""
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "Total"} {
    set total [lindex $line 4]
  }
}
close $file
puts [format "ir: %s power %.2f mW at %s" $corner [expr {$total * 1000}] $activity]

foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage

  # The flow's model: bumps of 70 um on a 140 um grid, one in three for each net
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $::env(OUT)/bumps_${net}_$corner.csv
  set bumps [worst_drop $::env(OUT)/bumps_${net}_$corner.csv $voltage]

  # The chip's model: a source where each TopMetal2 strap of the net crosses the block's TopMetal1 strap
  set vsrc $::env(OUT)/feed_${net}.csv
  set file [open $vsrc w]
  set points [feed_points $::env(POWER_TOML) $net]
  foreach point $points {
    puts $file "[lindex $point 0],[lindex $point 1],2.2,$voltage"
  }
  close $file
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $::env(OUT)/feed_${net}_$corner.csv
  set feeds [worst_drop $::env(OUT)/feed_${net}_$corner.csv $voltage]

  puts [format "ir: %s %s worst drop %.3f%% with the flow's bumps, %.3f%% with %d feed points" \
    $corner $net [expr {100.0 * $bumps / $supply}] [expr {100.0 * $feeds / $supply}] [llength $points]]
}
