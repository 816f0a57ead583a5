# Project checks: CI, the own sign-off checks and the hand-off of their results

OWN_CHECKS := $(PROJECT_DIR)/build/own_checks
SCAN_NETLIST ?= $(FINAL)/$(DESIGN).v
FINAL_DEF ?= $(FINAL)/$(DESIGN).def
FINAL_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

.PHONY: ci own-checks scan-shift clock-tree check-floorplan-final
ci:
	cd $(PROJECT_DIR) && scripts/ci.sh

own-checks: scan-shift clock-tree check-floorplan-final xcheck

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
	cd $(PROJECT_DIR) && DEF=$(FINAL_DEF) LEFS="$(TECH_LEF) $(SYNTH_LEFS)" CONFIG=flow/config.mk STAGE=final \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(OWN_CHECKS)/check_floorplan_final.log
	@tail -1 $(OWN_CHECKS)/check_floorplan_final.log | grep -qx 'check: PASS'
