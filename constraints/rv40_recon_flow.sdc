# rv40_recon base revision, implementation constraints

# The functional constraints, with pix_tready held to the ECO revision's budget of 50% outside
# The ECO revision may only add buffers, and the path from pix_tready to the enables of the pixel output's registers
# lies in base cells alone, so the base is built for the tighter budget. Sign-off and the hand-off views use the
# functional constraints as they are.
source $::env(FUNC_SDC_FILE)
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports pix_tready]
