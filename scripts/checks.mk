# Project checks: CI, the own sign-off checks and the hand-off of their results

OWN_CHECKS := $(PROJECT_DIR)/build/own_checks
REVISION ?= base
SCAN_NETLIST ?= $(FINAL)/$(DESIGN).v
FINAL_DEF ?= $(FINAL)/$(DESIGN).def
FINAL_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics

.PHONY: ci own-checks scan-shift clock-tree check-floorplan-final eco-own-checks interfaces enable-trees leakage \
  antenna-strict antenna-strict-bad views-check views-check-bad ir-report
ci:
	cd $(PROJECT_DIR) && scripts/ci.sh

own-checks: scan-shift clock-tree check-floorplan-final xcheck interfaces enable-trees views-check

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

# Abstract and timing models of the hand-off against the routed block
# The resets are left out of the timing comparison: the functional constraints bound them by a maximum delay, and
# the model times them from the clock like any other input.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CHECK_DB ?= $(FINAL)/$(DESIGN).odb
VIEWS_CHECK_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_CHECK_LIB = $(VIEWS_DIR)/$(DESIGN)_$(1).lib
VIEWS_CHECK_SKIP := rst_n,apb_presetn
VIEWS_CHECK_OUT = $(OWN_CHECKS)/views
views-check:
	mkdir -p $(VIEWS_CHECK_OUT)
	@test -f $(VIEWS_CHECK_LEF) || { echo 'views: FAIL, no abstract $(VIEWS_CHECK_LEF)'; exit 1; }
	cd $(PROJECT_DIR) && python3 scripts/check_views.py --lef $(VIEWS_CHECK_LEF) --def $(FINAL_DEF) \
	  --corner slow=$(call VIEWS_CHECK_LIB,slow_1p08V_125C) --skip $(VIEWS_CHECK_SKIP) --ports $(VIEWS_CHECK_OUT)/ports.txt
	@$(foreach c,$(VIEW_CORNERS),cd $(PROJECT_DIR) && CORNER=$(c) LIBS="$(call corner_libs,$(c))" DB=$(VIEWS_CHECK_DB) \
	  SPEF=$(VIEWS_DIR)/$(DESIGN)_$(c).spef SDC=$(VIEWS_SDC) FUNC_SDC=$(FUNC_SDC) PORTS=$(VIEWS_CHECK_OUT)/ports.txt \
	  OUT=$(VIEWS_CHECK_OUT)/flat_$(c).csv $(LAYOUT_RUN) scripts/view_timing.tcl > $(VIEWS_CHECK_OUT)/flat_$(c).log 2>&1 \
	  || { tail -5 $(VIEWS_CHECK_OUT)/flat_$(c).log; echo "views: FAIL, flat timing at $(c)"; exit 1; }; \
	  grep '^view timing:' $(VIEWS_CHECK_OUT)/flat_$(c).log;)
	cd $(PROJECT_DIR) && python3 scripts/check_views.py --lef $(VIEWS_CHECK_LEF) --def $(FINAL_DEF) --skip $(VIEWS_CHECK_SKIP) \
	  $(foreach c,$(VIEW_CORNERS),--corner $(c)=$(call VIEWS_CHECK_LIB,$(c)),$(VIEWS_CHECK_OUT)/flat_$(c).csv) \
	  | tee $(VIEWS_CHECK_OUT)/views.log
	@tail -1 $(VIEWS_CHECK_OUT)/views.log | grep -qx 'views: PASS'

# The same check on an abstract with one pin moved and on a slow model with one arc shifted, which must both fail
VIEWS_BAD = $(abspath $(OWN_CHECKS)/views_bad)
views-check-bad:
	mkdir -p $(VIEWS_BAD)
	cd $(PROJECT_DIR) && python3 tests/cases/views_bad.py $(VIEWS_DIR) $(VIEWS_BAD)
	@status=0; \
	for view in moved_pin shifted_arc; do \
	  $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_BAD)/$$view OWN_CHECKS=$(VIEWS_BAD)/$$view/out \
	    > $(VIEWS_BAD)/$$view.log 2>&1; \
	  code=$$?; \
	  result=$$(grep '^views: FAIL \|^views: PASS\|^views: FAIL$$' $(VIEWS_BAD)/$$view.log | head -1); \
	  echo "views bad: $$view exit $$code, $$result"; \
	  [ $$code != 0 ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo 'views bad: PASS'; else echo 'views bad: FAIL'; exit 1; fi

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

# Static IR drop of the routed base by the layout tool's own analysis, at its default activity, with the flow's
# bump model and with the feed points of the sign-off configuration; a report, not a check
IR_CORNER ?= typ_1p20V_25C
IR_SUPPLY ?= 1.2
IR_DB ?= $(FINAL)/$(DESIGN).odb
# The pin activities of the sign-off command's workload simulation, when IR_ACTIVITY names its file
IR_ACTIVITY ?=
# Parasitics of the corner, when IR_SPEF names them; the analysis sees no wires otherwise
IR_SPEF ?=
IR_OUT = $(abspath $(OWN_CHECKS)/ir)
ir-report:
	mkdir -p $(IR_OUT)
	@cd $(PROJECT_DIR) && CORNER=$(IR_CORNER) SUPPLY=$(IR_SUPPLY) LIBS="$(call corner_libs,$(IR_CORNER))" \
	  DB=$(IR_DB) SDC=$(FUNC_SDC) POWER_TOML=signoff/$(DESIGN).power.toml ACTIVITY=$(IR_ACTIVITY) SPEF=$(IR_SPEF) OUT=$(IR_OUT) \
	  $(LAYOUT_RUN) scripts/report_ir.tcl > $(IR_OUT)/ir.log 2>&1 || { tail -5 $(IR_OUT)/ir.log; echo "ir report: FAIL"; exit 1; }
	@test $$(grep -c '^ir: ' $(IR_OUT)/ir.log) -eq 3 || { tail -5 $(IR_OUT)/ir.log; echo "ir report: FAIL, lines missing"; exit 1; }
	@grep '^ir: ' $(IR_OUT)/ir.log

# Antenna ratios with each diode counted only from the metal layer that joins it
ANTENNA_GDS ?= $(FINAL)/$(DESIGN).gds
ANTENNA_TOP ?= $(DESIGN)
ANTENNA_THREADS ?= $(THREADS)
ANTENNA_TIMEOUT ?= 6h
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT = $(abspath $(OWN_CHECKS)/antenna_strict)
antenna-strict:
	mkdir -p $(ANTENNA_OUT)
	rm -f $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/antenna_strict.log
	@test -f $(ANTENNA_GDS) || { echo 'antenna strict: FAIL, no GDS $(ANTENNA_GDS)'; exit 1; }

# Derive the strict deck from the kit's own
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/antenna_strict.drc

# Stop if an edit no longer matches, because the result would silently be the kit's weaker deck
	@grep -qF "put('has_diode', 0)" $(ANTENNA_OUT)/antenna_strict.drc \
	  && grep -qF '{ "d" => diode, var =>' $(ANTENNA_OUT)/antenna_strict.drc \
	  && grep -qF 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_OUT)/antenna_strict.drc \
	  && grep -qF "script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_OUT)/antenna_strict.drc \
	  || { echo 'antenna strict: FAIL, the kit deck no longer takes the edits'; exit 1; }

# Run the deck, which exits 0 even when it cannot write its report
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_OUT)/antenna_strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOP) -rd report=$(ANTENNA_OUT)/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_OUT)/antenna_strict.log 2>&1 \
	  || { tail -5 $(ANTENNA_OUT)/antenna_strict.log; echo 'antenna strict: FAIL, klayout stopped'; exit 1; }
	@! grep -m 5 '^ERROR' $(ANTENNA_OUT)/antenna_strict.log || { echo 'antenna strict: FAIL, klayout error'; exit 1; }

# Count the markers. A cumulative metal ratio up to 220 against the rule's 200 may stand, as the
# sign-off command's notes allow, so such a marker is listed but does not fail.
	cd $(PROJECT_DIR) && python3 scripts/count_markers.py $(ANTENNA_OUT)/antenna.lyrdb --name 'antenna strict' \
	  --expect Ant.b_Metal1 --expect Ant.b_TopMetal2 --metal-allowance 220 | tee $(ANTENNA_OUT)/antenna_strict.txt
	@tail -1 $(ANTENNA_OUT)/antenna_strict.txt | grep -q '^antenna strict: PASS, 0 markers'

# Strict antenna check on generated layouts, of which only the short and marginal wires pass
ANTENNA_CASES = $(abspath $(OWN_CHECKS)/antenna_cases)
antenna-strict-bad:
	cd $(PROJECT_DIR) && python3 tests/cases/antenna_bad_gds.py $(ANTENNA_CASES)
	@status=0; \
	for layout in long late_diode short marginal missing; do \
	  case $$layout in \
	    short) expect='PASS, 0 markers$$' ;; \
	    marginal) expect='PASS, 0 markers, [1-9][0-9]* within' ;; \
	    missing) expect='FAIL, no GDS' ;; \
	    *) expect='FAIL, [1-9][0-9]* markers' ;; \
	  esac; \
	  $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_CASES)/antenna_$$layout.gds ANTENNA_TOP=antenna_gate \
	    ANTENNA_THREADS=$(ANTENNA_THREADS) OWN_CHECKS=$(ANTENNA_CASES)/$$layout > $(ANTENNA_CASES)/$$layout.log 2>&1; \
	  code=$$?; \
	  result=$$(grep '^antenna strict: ' $(ANTENNA_CASES)/$$layout.log | tail -1); \
	  echo "antenna strict bad: $$layout exit $$code, $$result"; \
	  echo "$$result" | grep -q "^antenna strict: $$expect" || status=1; \
	  case "$$expect" in PASS*) [ $$code = 0 ] || status=1 ;; *) [ $$code != 0 ] || status=1 ;; esac; \
	done; \
	if [ $$status = 0 ]; then echo 'antenna strict bad: PASS'; else echo 'antenna strict bad: FAIL'; exit 1; fi

# The ECO revision's own checks, and its clock tree against the base's
ECO_OWN_CHECKS := $(PROJECT_DIR)/build/own_checks_eco
eco-own-checks:
	@status=0; \
	  $(MAKE) --no-print-directory -k scan-shift clock-tree check-floorplan-final interfaces enable-trees views-check \
	  OWN_CHECKS=$(ECO_OWN_CHECKS) REVISION=eco SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v FINAL_DEF=$(ECO_FINAL)/$(DESIGN).def \
	  FINAL_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics VIEWS_DIR=$(ECO_BUILD)/handoff/views \
	  VIEWS_CHECK_DB=$(ECO_FINAL)/$(DESIGN).odb FUNC_SDC=$(ECO_SDC) || status=1; \
	  cd $(PROJECT_DIR) && python3 scripts/compare_clock_trees.py $(OWN_CHECKS)/clock_tree.log \
	  $(ECO_OWN_CHECKS)/clock_tree.log | tee $(ECO_OWN_CHECKS)/clock_compare.log; \
	  tail -1 $(ECO_OWN_CHECKS)/clock_compare.log | grep -q '^clock compare: PASS' || status=1; \
	  exit $$status
