# rv40_recon power grid

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The block's supply pins are its TopMetal1 straps, which the chip feeds from TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 stripes cross the macros' upright Metal4 supply pins. At a 16 um pitch each net
# meets both the VDD! and the VDDARRAY! part of every macro, the shortest of which is 18.9 um.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -halo {0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.2 -pitch 16.0 -offset 4.0 -spacing 6.8
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
