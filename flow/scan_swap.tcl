# rv40_recon scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twin of each plain flip-flop
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flip-flop and hang its scan enable on scan_en
# The masters differ in their pin count, which swapMaster refuses, so each flop is made anew under its own name.
# The scan data inputs stay open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} continue
  set twin [$db findMaster [dict get $scan_twins $name]]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "scan: no master [dict get $scan_twins $name]"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 922 "scan: $inst_name has no pin $pin on [$twin getName]"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

# Report what is left unscanned
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![regexp {^sg13g2_(sdf|slgcp)} [$master getName]] && ![$master isBlock]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
puts "scan: swapped $swapped flip-flops, $plain sequential cells left plain"
