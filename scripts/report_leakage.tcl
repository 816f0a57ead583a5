# Leakage of the routed block at one corner

# Read the corner's cells and SRAMs; the SRAMs' fast view is characterized at -55 C
set corner $::env(CORNER)
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach lib [glob $libraries/sg13g2_sram/lib/*_[string map {_m40C _m55C} $corner].lib] {
  read_liberty $lib
}
read_db $::env(DB)

# Report the power by group
# Leakage needs no activity, so the default activity and the wires' estimates serve.
source $::env(SDC)
set_propagated_clock [all_clocks]
report_power
