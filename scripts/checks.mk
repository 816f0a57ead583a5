# Project checks: CI, the own sign-off checks and the hand-off of their results

OWN_CHECKS := $(PROJECT_DIR)/build/own_checks
REVISION ?= base
SCAN_NETLIST ?= $(FINAL)/$(DESIGN).v
FINAL_DEF ?= $(FINAL)/$(DESIGN).def
FINAL_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

.PHONY: ci own-checks scan-shift clock-tree check-floorplan-final eco-own-checks interfaces enable-trees leakage
ci:
	cd $(PROJECT_DIR) && scripts/ci.sh

own-checks: scan-shift clock-tree check-floorplan-final xcheck interfaces enable-trees

# Scan shift through every chain of the stitched netlist
scan-shift:
	mkdir -p $(OWN_CHECKS)
	cd $(PROJECT_DIR) && SIM_THREADS=4 tools/scan_shift.sh $(SCAN_NETLIST) $(OWN_CHECKS)/scan_shift

# Insertion delay, skew and clock-path slew of the core clock, every mode and corner
clock-tree:
	mkdir -p $(OWN_CHECKS)
	cd $(PROJECT_DIR) && DEF=$(FINAL_DEF) SPEF_DIR=$(FINAL_SPEF_DIR) SDC_DIR=constraints \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(LAYOUT_RUN) scripts/check_clock_tree.tcl 2>&1 \
	  | tee $(OWN_CHECKS)/clock_tree.log
	@tail -1 $(OWN_CHECKS)/clock_tree.log | grep -qx 'clock tree: PASS'

# Outline, utilization and pin sides of the routed layout
check-floorplan-final:
	mkdir -p $(OWN_CHECKS)
	cd $(PROJECT_DIR) && DEF=$(FINAL_DEF) LEFS="$(TECH_LEF) $(SYNTH_LEFS)" CONFIG=flow/config.mk STAGE=final REVISION=$(REVISION) \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(OWN_CHECKS)/check_floorplan_final.log
	@tail -1 $(OWN_CHECKS)/check_floorplan_final.log | grep -qx 'check: PASS'

# Worst setup and hold slack of each interface, against the base and the ECO budgets
interfaces:
	mkdir -p $(OWN_CHECKS)
	cd $(PROJECT_DIR) && DEF=$(FINAL_DEF) SPEF_DIR=$(FINAL_SPEF_DIR) SDC_DIR=constraints \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(LAYOUT_RUN) scripts/report_interfaces.tcl 2>&1 \
	  | tee $(OWN_CHECKS)/interfaces.log
	@tail -1 $(OWN_CHECKS)/interfaces.log | grep -qx 'interfaces: PASS'

# Depth, fanout, arrival, slew and slack of the scan enable and reset trees
enable-trees:
	mkdir -p $(OWN_CHECKS)
	cd $(PROJECT_DIR) && DEF=$(FINAL_DEF) SPEF_DIR=$(FINAL_SPEF_DIR) SDC_DIR=constraints \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(LAYOUT_RUN) scripts/report_enable_trees.tcl 2>&1 \
	  | tee $(OWN_CHECKS)/enable_trees.log
	@tail -1 $(OWN_CHECKS)/enable_trees.log | grep -qx 'enable trees: PASS'

# Leakage of the routed layout at each corner, a report without a limit
LEAKAGE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
leakage:
	mkdir -p $(OWN_CHECKS)
	@for corner in $(LEAKAGE_CORNERS); do \
	  cd $(PROJECT_DIR) && CORNER=$$corner DB=$(FINAL)/$(DESIGN).odb SDC=$(FUNC_SDC) \
	    $(LAYOUT_RUN) scripts/report_leakage.tcl > $(OWN_CHECKS)/leakage_$$corner.log 2>&1 || exit 1; \
	  grep -q '^Total ' $(OWN_CHECKS)/leakage_$$corner.log || { tail -5 $(OWN_CHECKS)/leakage_$$corner.log; exit 1; }; \
	  awk -v corner=$$corner '$$1 == "Total" { printf "leakage: %s %.4f mW\n", corner, $$4 * 1000 }' \
	    $(OWN_CHECKS)/leakage_$$corner.log; \
	done

# The ECO revision's own checks, and its clock tree against the base's
ECO_OWN_CHECKS := $(PROJECT_DIR)/build/own_checks_eco
eco-own-checks:
	@status=0; \
	  $(MAKE) --no-print-directory -k scan-shift clock-tree check-floorplan-final interfaces enable-trees OWN_CHECKS=$(ECO_OWN_CHECKS) \
	  REVISION=eco SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v FINAL_DEF=$(ECO_FINAL)/$(DESIGN).def \
	  FINAL_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics || status=1; \
	  cd $(PROJECT_DIR) && python3 scripts/compare_clock_trees.py $(OWN_CHECKS)/clock_tree.log \
	  $(ECO_OWN_CHECKS)/clock_tree.log | tee $(ECO_OWN_CHECKS)/clock_compare.log; \
	  tail -1 $(ECO_OWN_CHECKS)/clock_compare.log | grep -q '^clock compare: PASS' || status=1; \
	  exit $$status
