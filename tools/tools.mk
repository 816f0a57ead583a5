# Tools of the rv40_recon flow

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr
EQUIVALENCE_TOOL ?= eqcheck
THREADS ?= 8

# Synthesis
SYNTH_SCRIPT := $(PROJECT_DIR)/tools/synth.tcl
SYNTH_DONT_USE := sg13g2_dfrbp_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*

run_synthesis = cd $(PROJECT_DIR) && \
  SYNTH_OUT=$(1) SYNTH_TOP=$(DESIGN) SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF="$(TECH_LEF)" SYNTH_LEFS="$(SYNTH_LEFS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC="$(FUNC_SDC)" SYNTH_RTL="$(2)" \
  $(SYNTHESIS_TOOL) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
  grep -E 'FLOW-04[06]|ERROR' $(1)/synth.log; true

# Overflow and violation lines of the layout tool's route logs
GRT_OVERFLOW_MESSAGE := GRT-9010
DRT_VIOLATION_MESSAGE := DRT-0199

# Clock tree options and the routed repair hook of the layout tool
CTS_TOOL_ARGS := -max_skew 0.5 -sink_clustering_max_diameter 80 -distance_between_buffers 800
ROUTE_REPAIR_HOOK := $(PROJECT_DIR)/tools/route_repair.tcl

# Layout steps outside the stock flow
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(THREADS) -exit

# Equivalence of the placed netlist with the RTL
# The reference leaves out scan_out, which the RTL ties low, and the job holds scan_en at 0.
# An x of the RTL (reads past the end of a vector) may take any value, as synthesis chose one.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cd $(PROJECT_DIR) && $(SYNTHESIS_TOOL) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(1)/in/reference.v --findings $(1)/reference.findings $(4) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	python3 $(PROJECT_DIR)/tools/remove_port.py $(2) scan_out $(1)/in/scan_removed.v
	python3 $(PROJECT_DIR)/tools/merge_gate_copies.py $(1)/in/scan_removed.v $(1)/in/netlist.v
	rm $(1)/in/scan_removed.v
	cp -r $(3) $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
	  "mode: replace" "golden_x: dont_care" "unset_registers: chosen_after_reset" "coarse_cells: true" \
	  "clock: ['clk', 'apb_pclk']" "control_rule: off" "constants: {scan_en: 0}" "reset: {rst_n: 0, apb_presetn: 0}" "reset_cycles: 4" \
	  "hints: ['in/stages']" "budget_wall_s: 1200" "threads: $(THREADS)" \
	  "report_json: report.json" "log_file: eqcheck.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml
endef

# Versions
tool-versions:
	@$(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIVALENCE_TOOL) --version
