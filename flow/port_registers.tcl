# rv40_recon port registers beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set window_depth 150.0
set window_overhang 150.0
set pixel_window_depth 300.0
set macro_halo 10.0
set most_registers_per_input 4

# Flip-flop that drives an output port, past buffers
proc driving_register {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} { return $inst }
    if {![string match sg13g2_buf_* [$master getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Flip-flops whose data input an input port reaches, past buffers and at most one gate
proc receiving_registers {bterm} {
  set found {}
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gates
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $found $inst] < 0} { lappend found $inst }
        continue
      }
      if {[$master isBlock]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL"} { set output [$inst findITerm Y] }
      if {$output eq "NULL"} continue
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend queue [list [$output getNet] $gates]
      } elseif {$gates == 0} {
        lappend queue [list [$output getNet] 1]
      }
    }
  }
  return $found
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Collect the keep-outs: macros with their halo, and hard placement blockages
set keep_outs {}
set halo [expr {int($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Place the registers of each interface in free row slots nearest their pins
# They stay fixed through global placement, so that the placer draws the logic behind them towards the pins,
# and the hook after global placement releases them for legalization and sizing.
set ::port_registers {}
set ::port_windows {}
foreach {interface patterns} {
  syntax {syn_*}
  reference {ref_*}
  pixels {pix_*}
  apb {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr irq}
} {
  set pairs {}
  set pins_x {}
  set pins_y {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    lassign [centre [$bterm getBBox]] pin_x pin_y
    lappend pins_x $pin_x
    lappend pins_y $pin_y
    if {[$bterm getIoType] eq "OUTPUT"} {
      set registers [driving_register $bterm]
    } else {
      set registers [receiving_registers $bterm]
      if {[llength $registers] > $most_registers_per_input} continue
    }
    foreach inst $registers {
      if {[lsearch -exact -index 0 $pairs $inst] < 0} { lappend pairs [list $inst $pin_x $pin_y] }
    }
  }
  if {![llength $pins_x]} {
    utl::error FLW 941 "ports: no pin of the $interface interface"
  }

  # Keep the whole pixel output beside its pins
  # pix_tready passes the queue's pop logic before it reaches the port registers and the queue, so every register
  # of the pixel output sits in the window. Left free, the queue followed the deblocking filter's beat register
  # 700 um south, and the pop path missed the ECO's 50% budget by 0.8 ns.
  if {$interface eq "pixels"} {
    set middle_x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isSequential] || ![string match u_pixel_output.* [$inst getName]]} continue
      if {[lsearch -exact -index 0 $pairs $inst] < 0} { lappend pairs [list $inst $middle_x $middle_y] }
    }
  }

  # Window inside the pins' edge
  set x0 [tcl::mathfunc::min {*}$pins_x]
  set x1 [tcl::mathfunc::max {*}$pins_x]
  set y0 [tcl::mathfunc::min {*}$pins_y]
  set y1 [tcl::mathfunc::max {*}$pins_y]
  # The pixel window between u_line_bank3 and u_line_bank4 is 100 um tall once its halos are off, so its 203
  # registers need a deeper window than the other interfaces
  set depth [expr {int(($interface eq "pixels" ? $pixel_window_depth : $window_depth) * $dbu)}]
  set overhang [expr {int($window_overhang * $dbu)}]
  if {$x1 <= [$die xMin] + $dbu} {
    set window [list $x0 [expr {$y0 - $overhang}] [expr {$x0 + $depth}] [expr {$y1 + $overhang}]]
  } elseif {$x0 >= [$die xMax] - $dbu} {
    set window [list [expr {$x1 - $depth}] [expr {$y0 - $overhang}] $x1 [expr {$y1 + $overhang}]]
  } elseif {$y1 <= [$die yMin] + $dbu} {
    set window [list [expr {$x0 - $overhang}] $y0 [expr {$x1 + $overhang}] [expr {$y0 + $depth}]]
  } else {
    set window [list [expr {$x0 - $overhang}] [expr {$y1 - $depth}] [expr {$x1 + $overhang}] $y1]
  }

  # Cut the window out of the soft blockages in front of the pins
  # The macro step keeps the placer out of every channel between strips, the pixel window too, which left the
  # pixel registers and their output buffers over 1 mm from their pins. The rest of each channel stays blocked,
  # since logic drawn into the whole pixel window spread the deblocking filter and its gated clock branches.
  # Keep the window between the strips beside its pins: a window that reached past a strip put port registers and
  # their buffers on the strip's far side, and their nets round its west end (release 1.2's pixel window)
  lassign $window wx0 wy0 wx1 wy1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo_dbu [expr {int($macro_halo * $dbu)}]
    if {$interface eq "pixels" || $interface eq "syntax"} {
      if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1} continue
      if {[$box yMax] <= $y0} { set wy0 [expr {max($wy0, [$box yMax] + $halo_dbu)}] }
      if {[$box yMin] >= $y1} { set wy1 [expr {min($wy1, [$box yMin] - $halo_dbu)}] }
    }
  }
  set window [list $wx0 $wy0 $wx1 $wy1]
  lappend ::port_windows $window
  puts [format "ports: %s window %.2f to %.2f um by %.2f to %.2f um" $interface [expr {$wx0 / double($dbu)}] \
    [expr {$wx1 / double($dbu)}] [expr {$wy0 / double($dbu)}] [expr {$wy1 / double($dbu)}]]

  set cleared 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    if {![$blockage isSoft] || ![overlaps $window [list $bx0 $by0 $bx1 $by1]]} continue
    odb::dbBlockage_destroy $blockage
    foreach piece [list \
      [list $bx0 $by0 [expr {min($bx1, $wx0)}] $by1] \
      [list [expr {max($bx0, $wx1)}] $by0 $bx1 $by1] \
      [list [expr {max($bx0, $wx0)}] $by0 [expr {min($bx1, $wx1)}] [expr {min($by1, $wy0)}]] \
      [list [expr {max($bx0, $wx0)}] [expr {max($by0, $wy1)}] [expr {min($bx1, $wx1)}] $by1]] {
      lassign $piece x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
      }
    }
    incr cleared
  }

  # Free slots of the widest register in the rows of the window
  set width 0
  foreach pair $pairs {
    set width [expr {max($width, [[[lindex $pair 0] getMaster] getWidth])}]
  }
  set slots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![overlaps $window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
    set site [[$row getSite] getWidth]
    set step [expr {(($width + $site - 1) / $site + 1) * $site}]
    set start [expr {[$box xMin] + max(0, ([lindex $window 0] - [$box xMin] + $site - 1) / $site * $site)}]
    for {set x $start} {$x + $width <= min([$box xMax], [lindex $window 2])} {incr x $step} {
      set slot [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
      set free 1
      foreach keep_out $keep_outs {
        if {[overlaps $slot $keep_out]} { set free 0; break }
      }
      if {$free} { lappend slots [list $x [$box yMin] [$row getOrient]] }
    }
  }

  # Take the nearest free slot for each register, in the order of its pin along the edge
  set placed 0
  set farthest 0.0
  foreach pair [lsort -integer -index 2 [lsort -integer -index 1 $pairs]] {
    lassign $pair inst pin_x pin_y
    set best -1
    set best_distance 0
    set index 0
    foreach slot $slots {
      set distance [expr {abs([lindex $slot 0] + $width / 2 - $pin_x) + abs([lindex $slot 1] - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      utl::error FLW 942 "ports: no free slot for [$inst getName] beside the $interface pins"
    }
    lassign [lindex $slots $best] x y orient
    set slots [lreplace $slots $best $best]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::port_registers $inst
    set farthest [expr {max($farthest, $best_distance / double($dbu))}]
    incr placed
  }
  puts [format "ports: %s, %d registers beside their pins, the farthest %.1f um away, %d soft blockages cut back" \
    $interface $placed $farthest $cleared]
}
