# rv40_recon scan shift mode

# Core clock from the tester
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports clk]

# APB clock from the tester, still asynchronous to the core
set apb_period 40.0
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]

# Hold test mode active
# Test mode bypasses the reset synchronizers. scan_en stays free, so that its tree and the change between shift and
# capture at every scan input select and clock-gate test enable are timed.
set_case_analysis 1 [get_ports test_mode]

# Time the spare groups as a metal-only change that uses one would clock it
# Each spare group's clock gate has its enable tied low, so the timer sees no clock at its two flip-flops (in scan shift
# too, where the test enable passes the clock on silicon), and the next flip-flop of their scan chain has an
# unconstrained scan input. Held high here, the enables give those flip-flops their gate's clock branch: their scan
# links, resets and clock pins are timed (setup, hold, recovery, removal) like every other flip-flop's. Their D inputs
# are tied, so no other path is added. The pins exist once the layout has made the groups.
set spare_enables [get_pins -quiet spare_g*_gate/GATE]
if {[llength $spare_enables]} {
  set_case_analysis 1 $spare_enables
}

# Clock margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Kit fanout limit, which the repairs then hold on clock nets as well
set_max_fanout 8 [current_design]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Syntax stream, 40% outside
set syntax_inputs [get_ports {syn_tdata[*] syn_tvalid syn_tlast}]
set syntax_outputs [get_ports syn_tready]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $syntax_inputs
set_input_delay {*}$core_outside -min 0.0 $syntax_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $syntax_outputs
set_output_delay {*}$core_outside -min 0.0 $syntax_outputs

# Reference stream, 45% outside
set reference_inputs [get_ports {ref_tdata[*] ref_tvalid ref_tlast}]
set reference_outputs [get_ports ref_tready]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $reference_inputs
set_input_delay {*}$core_outside -min 0.0 $reference_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $reference_outputs
set_output_delay {*}$core_outside -min 0.0 $reference_outputs

# Pixel stream, 40% outside
set pixel_inputs [get_ports pix_tready]
set pixel_outputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# APB3 and interrupt, 50% of the APB period outside
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test mode, half a core period outside
set test_inputs [get_ports test_mode]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

# Scan enable, half a core period outside
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $scan_enable
set_input_delay {*}$core_outside -min 0.0 $scan_enable

# Scan enable into the APB chain
# scan_en also switches chain 15 and the APB clock gates. The tester changes it only while both clocks are stopped,
# so its paths to the APB clock's registers are bounded to one period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from $scan_enable -to [get_clocks apb_clk]
set_false_path -hold -from $scan_enable -to [get_clocks apb_clk]

# Core scan chains 0 to 14, half a core period outside
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# APB scan chain 15, half an APB period outside
set apb_scan_inputs [get_ports {scan_in[15]}]
set apb_scan_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_scan_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_scan_inputs
set_output_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_outputs

# Resets, half a period of their own clock outside
# test_mode bypasses both reset synchronizers, so the tester drives every reset pin straight from the port, and
# recovery and removal are timed there against the clock of each pin's domain.
set core_reset [get_ports rst_n]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_reset
set_input_delay {*}$core_outside -min 0.0 $core_reset
set apb_reset [get_ports apb_presetn]
set_input_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_reset
set_input_delay {*}$apb_outside -min 0.0 $apb_reset

# Each reset seen by the other domain
# Each reset also enters the other domain's peer-reset synchronizer as data, so that path is bounded to one period
# with no hold check.
set_max_delay $core_period -ignore_clock_latency -from $core_reset -to [get_clocks apb_clk]
set_false_path -hold -from $core_reset -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from $apb_reset -to [get_clocks core_clk]
set_false_path -hold -from $apb_reset -to [get_clocks core_clk]

# Crossings between the clocks' registers
# The configuration and status words cross in a request and acknowledge handshake, and every request and acknowledge
# passes a two-stage synchronizer, so each crossing is bounded to one core period and has no hold check.
set apb_registers [all_registers -clock apb_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay $core_period -ignore_clock_latency -from $apb_registers -to [get_clocks core_clk]
set_false_path -hold -from $apb_registers -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from $core_registers -to [get_clocks apb_clk]
set_false_path -hold -from $core_registers -to [get_clocks apb_clk]
