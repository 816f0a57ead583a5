# rv40_recon checks after global placement

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
set block [ord::get_db_block]
set failures 0

proc result {ok what} {
  if {$ok} {
    puts "ci: pass $what"
  } else {
    puts "ci: FAIL $what"
    incr ::failures
  }
}

# Read the mode's constraints
# A name that matches nothing is only a warning of the timer, so the warnings are counted from the log.
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Check that every endpoint is constrained
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
set unconstrained 0
regexp {(\d+) unconstrained endpoints?} $setup_text -> unconstrained
set unclocked 0
regexp {(\d+) register/latch pins? with no clock} $setup_text -> unclocked
result [expr {$unconstrained == 0}] "[file tail $::env(SDC)]: $unconstrained unconstrained endpoints"
result [expr {$unclocked == 0}] "[file tail $::env(SDC)]: $unclocked clock pins without a clock"
if {$unconstrained || $unclocked} { puts $setup_text }

# Check every macro's placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
  set upright [expr {[$inst getOrient] in {R0 MX}}]
  set clear 1
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} { set clear 0 }
  }
  result [expr {$inside && $on_grid && $fixed && $upright && $clear}] \
    "macro $name: inside $inside, on grid $on_grid, fixed $fixed, R0 or MX $upright, no overlap $clear"
}
result [expr {[llength $macros] == 14}] "[llength $macros] macros placed"

# Check that every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} { puts "ci: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr open_supplies
    }
  }
}
result [expr {$open_supplies == 0}] "$open_supplies supply pins off their nets"
puts "ci: $failures failures in [file tail $::env(SDC)]"
