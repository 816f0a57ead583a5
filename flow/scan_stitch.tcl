# rv40_recon scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set band_height 40.0

# Clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next $input; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# Sort flip-flops along a serpentine of horizontal bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Whether a flip-flop must not end a chain: a synchronizer's first stage, or one behind a clock gate
# A gated branch reaches its flip-flops up to 0.55 ns after the mean arrival, over the skew that the scan ports'
# registers are held to, so each chain begins and ends on a free-running clock.
proc unfit_end {inst} {
  if {[string match *first_stage* [$inst getName]]} { return 1 }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} { return 1 }
    if {![string match sg13g2_buf_* $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Move unfit flip-flops away from the ends of a chain
proc keep_ends_fit {chain} {
  set length [llength $chain]
  if {$length < 3} { return $chain }
  foreach end [list 0 [expr {$length - 1}]] step {1 -1} {
    set other [expr {$end + $step}]
    while {$other > 0 && $other < $length - 1 && [unfit_end [lindex $chain $other]]} {
      incr other $step
    }
    if {[unfit_end [lindex $chain $end]]} {
      set held [lindex $chain $end]
      lset chain $end [lindex $chain $other]
      lset chain $other $held
    }
  }
  return $chain
}

# Net that an output pin drives, made if it has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[string map {/ _ . _} [[$iterm getInst] getName]]_q"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Buffer placed at a port, between the port's net and a new net of the chain
# Stitching comes after the flow has buffered the ports, so the scan ports get their buffers here.
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      $buffer setLocation [expr {max([[$block getCoreArea] xMin], [$box xMin])}] \
        [expr {max([[$block getCoreArea] yMin], [$box yMin])}]
      $buffer setPlacementStatus PLACED
    }
  }
  return [list $buffer $net]
}

# Net that carries a scan input into the chain
proc scan_input {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  lassign [port_buffer $bterm [string map {[ _ ] {}} ${port}]_buffer] buffer net
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm X] connect $net
  return $net
}

# Drive a scan output port from a net through a buffer, dropping its constant driver
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[llength [[$inst getMaster] getMTerms]] <= 4} { odb::dbInst_destroy $inst }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  lassign [port_buffer $bterm [string map {[ _ ] {}} ${port}]_buffer] buffer port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $bterm connect $port_net
}

# Sort the scan flip-flops by clock
set domains [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    utl::error FLW 931 "scan: [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}

# Cut the core flip-flops into chains 0 to 14 along the serpentine
set core_order [serpentine [dict get $domains clk] [expr {int($band_height * $dbu)}]]
set total [llength $core_order]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}

# Give chain 15 the APB flip-flops
lappend chains [serpentine [dict get $domains apb_pclk] [expr {int($band_height * $dbu)}]]

# Stitch each chain from scan_in to scan_out
set index 0
foreach chain $chains {
  set chain [keep_ends_fit $chain]
  set previous [scan_input "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q]]
  }
  drive_port "scan_out\[$index\]" $previous
  set domain [expr {$index < $core_chains ? "core_clk" : "apb_clk"}]
  if {[llength $chain]} {
    puts [format "scan: chain %2d on %-8s %5d flip-flops, %s to %s" $index $domain [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  } else {
    puts [format "scan: chain %2d on %-8s empty, scan_in wired to scan_out" $index $domain]
  }
  incr index
}

# Connect the supplies of the port buffers
global_connect
