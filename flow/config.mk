# rv40_recon flow settings

export DESIGN_NAME = rv40_recon
export DESIGN_NICKNAME = rv40_recon
export PLATFORM = ihp-sg13g2

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD_DIR ?= $(PROJECT_DIR)/build/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# Synthesis
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rv40_pkg.sv $(filter-out %/rv40_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(FLOW_BUILD_DIR)/synth/rv40_recon.v
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/rv40_recon_func.sdc
export SDC_FILE = $(PROJECT_DIR)/constraints/rv40_recon_flow.sdc

# Corners, SRAM views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Cells
# Plain flip-flops are kept to the ones with a scan twin, and decap cells stay out of the fill because they break M1.b.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline comes from the first routed pass of the RTL frozen for release 1.1: 1.394 mm2 of cells and 1.132 mm2
# of macros at 53% need 4.766 mm2, and 472 rows of 3.78 um by 5575 sites of 0.48 um give a 2676.00 x 1784.16 um
# core, 3:2 wide.
export DIE_AREA = 0 0 2696.16 1806.84
export CORE_AREA = 10.08 11.34 2686.08 1795.50
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl

# The macro placer finds every macro fixed and keeps cells off them by this halo, as flow/floorplan.tcl does.
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Placement
# The port registers and the strips' read capture and write registers are fixed beside their pins through global
# placement, in channels that are closed to it. After it the scan chains are stitched
# and the scan enable and reset trees are built.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_pre.tcl
export PIN_POSITIONS = $(PROJECT_DIR)/tests/cases/pins_release_1_2_base.txt
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place_post.tcl

# Clock tree
# The trunk hook buffers the way from the clock port to the die centre and gives the SRAMs a tap of their own there.
# The tree step skips its own repair, so that the repair hook reads the constraints again on the tree.
# CTS_ARGS replaces the cluster settings, so the fanout limit of 8 is repeated there.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export FLOW_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/rv40_recon_shift.sdc

# Timing repair
# The SRAM inputs keep 0.1 ns of hold in hand and the flip-flops 0.03 ns.
export HOLD_SLACK_MARGIN = 0.03
export SRAM_HOLD_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Repair on extracted wires
# The margins cover the spread between the extraction here and that of sign-off (12% of capacitance late, 12% less
# early), which moved the worst deblocking path by 0.4 to 0.6 ns and the worst hold by about 0.03 ns.
export ROUTED_SETUP_MARGIN = 0.6
export ROUTED_HOLD_MARGIN = 0.08

# Final views
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_checks.tcl

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
