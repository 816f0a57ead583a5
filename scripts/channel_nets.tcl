# Dump the macros, their signal pins and every signal net's pins and wire length, for scripts/channel_nets.py
#
# Environment: DB (a placed, globally or detail-routed database), NETS (the CSV to write).
# Lines:
#   die,x0,y0,x1,y1                       core area as core,x0,y0,x1,y1
#   macro,inst,master,x0,y0,x1,y1,orient
#   net,name,routed_um,pins              routed_um is -1 where the net has no detailed wire
#   term,net,inst,master,pin,x,y,io      inst is PIN for a port; x and y are the pin's centre in um
# Every signal net is written; supply nets are not.

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(NETS) w]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set die [$block getDieArea]
puts $out "die,[um [$die xMin]],[um [$die yMin]],[um [$die xMax]],[um [$die yMax]]"
set core [$block getCoreArea]
puts $out "core,[um [$core xMin]],[um [$core yMin]],[um [$core xMax]],[um [$core yMax]]"

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro,[$inst getName],[[$inst getMaster] getName],[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]],[$inst getOrient]"
  incr macros
}
if {$macros == 0} {
  error "channel nets: $::env(DB) holds no macro"
}

set nets 0
set terms 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set wire [$net getWire]
  set routed [expr {$wire eq "NULL" ? -1 : [um [$wire getLength]]}]
  set lines {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set io [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lappend lines "term,[$net getName],[$inst getName],[[$inst getMaster] getName],[[$iterm getMTerm] getName],[um [expr {([$box xMin] + [$box xMax]) / 2}]],[um [expr {([$box yMin] + [$box yMax]) / 2}]],$io"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set io [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
    lappend lines "term,[$net getName],PIN,PIN,[$bterm getName],[um [expr {([$box xMin] + [$box xMax]) / 2}]],[um [expr {([$box yMin] + [$box yMax]) / 2}]],$io"
  }
  puts $out "net,[$net getName],$routed,[llength $lines]"
  foreach line $lines {
    puts $out $line
  }
  incr nets
  incr terms [llength $lines]
}
close $out
puts "channel nets: $macros macros, $nets signal nets with $terms pins written to $::env(NETS)"
