# rv40_recon cut resistances of the kit for the routed repairs
#
# The platform's RC settings give each via 2 ohm, a tenth of the technology LEF's 20 ohm. On a net that the router
# led 3.1 mm round the east column, with 139 segments, that left the routed repairs reading a slew of 0.98 ns where the
# kit's resistances give 3.68 ns against a limit of 2.507. The routed stages therefore extract with the LEF's values.
# Release 1.3's layout has no such detour, but its routed repairs still need them: without them sign-off's setup slack
# fell from 0.19 to 0.034 ns, since every via of every net reads a tenth of its resistance (run record release_1_3).

proc use_kit_cut_resistances {} {
  set tech [ord::get_db_tech]
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set values {}
  while {[gets $lef line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name; set cut 0; continue }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
    if {$layer eq ""} continue
    if {[regexp {^TYPE\s+CUT\s*;} $line]} { set cut 1; continue }
    if {$cut && ![dict exists $values $layer] && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $lef
  if {![dict size $values]} { utl::error FLW 971 "cut resistances: none read from $::env(TECH_LEF)" }
  dict for {name ohms} $values {
    set object [$tech findLayer $name]
    if {$object eq "NULL"} { utl::error FLW 972 "cut resistances: no layer $name in the database" }
    $object setResistance $ohms
  }
  puts "cut resistances: [dict size $values] cut layers at the kit's values ([join [lmap {n o} $values {format %s=%s $n $o}] {, }] ohm)"
}
