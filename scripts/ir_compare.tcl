# rv40_recon static IR drop of one supply net, with one setting of the analysis changed at a time
#
# The controlled comparison of run record ir_reconciliation. Every run reads the same routed layout, the same cell
# powers (the workload's pin activities, ACTIVITY, on the corner's Liberty and parasitics) and the same feed points
# (the sign-off configuration's power.sources). What changes, one at a time:
#   SOURCES = vsrc   the feed points as a source file of 2.2 um squares (analyze_power_grid -vsrc), as the project's
#                    own report (scripts/report_ir.tcl) gives them
#   SOURCES = pins   the net's supply pins (its TopMetal1 straps) become plain wires and the feed points become its
#                    pins, 2.2 um squares on TopMetal1, so that the analysis is fed at the feed points alone
#   INPUT = def      the routed DEF read with the technology and cell LEFs: every layer and cut at the LEF's resistance
#   INPUT = odb      the flow's final database (DB), with the layer resistances that the flow's stages left in it
#   POWER = sta      each cell's power from this session's power analysis of the workload's activity
#   POWER = FILE     each cell's power in watts from FILE ("instance watts" lines), set on the instance
# The worst drop is read from every line of the voltage file. Environment: NET, SUPPLY, LIBS, DEF or DB, LEFS, SDC,
# SPEF, ACTIVITY, POWER_TOML, SOURCES, INPUT, POWER, OUT; the tool that runs it is the fifth setting.

foreach variable {NET SUPPLY LIBS LEFS SDC SPEF ACTIVITY POWER_TOML SOURCES INPUT POWER OUT} {
  if {![info exists ::env($variable)]} { puts "ir compare: $variable is not set"; exit 1 }
}
set net_name $::env(NET)
set voltage [expr {$net_name eq "VDD" ? $::env(SUPPLY) : 0.0}]
foreach lib $::env(LIBS) { read_liberty $lib }
if {$::env(INPUT) eq "odb"} {
  read_db $::env(DB)
} else {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
}
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Pin activities of the workload
namespace eval ::so {}
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $file
set annotated 0
foreach {objects kind} [list [get_pins -hierarchical *] pin [get_ports *] port] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($name)]} {
      lassign $::so::activity($name) density duty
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
puts "ir compare: $annotated pins and ports annotated"

# Feed points of the net
set points {}
set in_net 0
set file [open $::env(POWER_TOML)]
while {[gets $file line] >= 0} {
  if {[regexp "^sources\\.$net_name = \\\[" $line]} { set in_net 1; continue }
  if {$in_net && [regexp {^\]} $line]} break
  if {$in_net && [regexp {\["TopMetal1", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} { lappend points [list $x $y] }
}
close $file
if {![llength $points]} { puts "ir compare: no feed points of $net_name"; exit 1 }

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Resistances as read
set values {}
foreach name {Cont Metal1 Via1 Metal2 Via4 Metal5 TopVia1 TopMetal1} {
  lappend values [format "%s %.4f" $name [[$tech findLayer $name] getResistance]]
}
puts "ir compare: resistances [join $values {, }]"

# Cell powers from a file, where POWER names one
if {$::env(POWER) ne "sta"} {
  # The file names instances without the DEF's escapes
  set by_name [dict create]
  foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
  set file [open $::env(POWER)]
  set set_count 0
  set missing 0
  while {[gets $file line] >= 0} {
    set fields [split $line " "]
    set watts [lindex $fields end]
    set name [join [lrange $fields 0 end-1] " "]
    if {![dict exists $by_name $name]} { if {!$missing} { puts "ir compare: no instance $name" }; incr missing; continue }
    set inst [dict get $by_name $name]
    if {[info commands psm::set_inst_power] ne ""} {
      psm::set_inst_power $inst [sta::cmd_scene] $watts
    } else {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
    incr set_count
  }
  close $file
  if {$missing} { puts "ir compare: $missing cell powers name no instance"; exit 1 }
  puts "ir compare: $set_count cell powers set from [file tail $::env(POWER)]"
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(SUPPLY) }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set net [$block findNet $net_name]
set out $::env(OUT)
file mkdir $out
if {$::env(SOURCES) eq "pins"} {
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set layer [$tech findLayer TopMetal1]
  set half [expr {int(1.1 * $dbu)}]
  foreach point $points {
    lassign $point x y
    set cx [expr {int(round($x * $dbu))}]
    set cy [expr {int(round($y * $dbu))}]
    odb::dbBox_create $pin $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net_name -voltage_file $out/voltage.csv
} else {
  set vsrc $out/feed.csv
  set file [open $vsrc w]
  foreach point $points { puts $file "[lindex $point 0],[lindex $point 1],2.2,$voltage" }
  close $file
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $out/voltage.csv
}

set worst 0.0
set rows 0
set file [open $out/voltage.csv]
gets $file
while {[gets $file line] >= 0} {
  set value [lindex [split $line ,] end]
  if {[string is double -strict $value]} {
    set worst [expr {max($worst, abs($value - $voltage))}]
    incr rows
  }
}
close $file
puts [format "ir compare: %s tool=%s input=%s sources=%s power=%s worst drop %.3f mV (%.4f%%) over %d voltage rows, %d feed points" \
  $net_name [file tail [info nameofexecutable]] $::env(INPUT) $::env(SOURCES) [file tail $::env(POWER)] [expr {1000 * $worst}] [expr {100 * $worst / $::env(SUPPLY)}] $rows [llength $points]]
