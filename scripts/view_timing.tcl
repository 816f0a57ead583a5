# Flat port timing of the routed block, for the comparison with its timing model

set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
source $::env(SDC)

# Time every port from an ideal edge at the port, as the first entries of the model's tables do
set_input_transition 0.0 [all_inputs]

# Read the ports and the clock of each from the model's list
set ports {}
set list [open $::env(PORTS)]
while {[gets $list line] >= 0} {
  if {[llength $line] == 4} {
    lappend ports $line
  }
}
close $list

# Take the worst path of each kind from or to each port
# The model's setup and hold arcs carry the constraints' derates, and its clock-to-output arcs are nominal, so the
# outputs are timed after the derates are set to 1.
set out [open $::env(OUT) w]
puts $out "port,kind,clock,period,slack"
foreach pass {input output} {
  if {$pass eq "output"} {
    foreach early_late {-early -late} {
      set_timing_derate $early_late 1.0 -cell_delay
      set_timing_derate $early_late 1.0 -net_delay
    }
  }
  foreach entry $ports {
    lassign $entry name direction clock_name load
    if {$direction ne $pass} {
      continue
    }
    set port [get_ports $name]
    set clock [get_clocks $clock_name]
    set period [get_property $clock period]
    if {$direction eq "input"} {
      set_input_delay 0.0 -clock $clock $port
      foreach {kind delay} {setup max hold min} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} {
          puts $out "$name,$kind,$clock_name,$period,none"
        } else {
          puts $out "$name,$kind,$clock_name,$period,[get_property [lindex $ends 0] slack]"
        }
      }
    } else {
      set_output_delay 0.0 -clock $clock $port
      set_load $load $port
      set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
      if {[llength $ends] == 0} {
        puts $out "$name,output,$clock_name,$period,none"
      } else {
        puts $out "$name,output,$clock_name,$period,[get_property [lindex $ends 0] slack]"
      }
    }
  }
}
close $out
puts "view timing: wrote [llength $ports] ports at $corner to $::env(OUT)"
