# rv40_recon build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN := rv40_recon
BUILD := $(PROJECT_DIR)/build/flow
STAMPS := $(BUILD)/stamps
TIMES := $(BUILD)/stage_times.txt

include $(PROJECT_DIR)/tools/tools.mk

empty :=
space := $(empty) $(empty)
comma := ,

# Sources and views
RTL := rtl/rv40_pkg.sv $(filter-out rtl/rv40_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/rv40_recon_func.sdc
SHIFT_SDC := constraints/rv40_recon_shift.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

# Stock flow in the build folder
ORFS_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
ORFS_LOGS := $(BUILD)/orfs/logs/ihp-sg13g2/$(DESIGN)/base
ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(BUILD)/orfs \
  PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD_DIR=$(BUILD) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
  CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' POST_DETAIL_ROUTE_TCL=$(ROUTE_REPAIR_HOOK)

# Stage inputs, by content
SYNTH_INPUTS := $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
FLOW_SDC := constraints/$(DESIGN)_flow.sdc
FLOORPLAN_INPUTS := $(BUILD)/synth/$(DESIGN).v $(FUNC_SDC) $(FLOW_SDC) flow/config.mk flow/floorplan.tcl flow/pins.tcl \
  flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(ORFS_RESULTS)/2_floorplan.odb flow/config.mk flow/global_place_pre.tcl flow/pin_positions.tcl \
  tests/cases/pins_release_1_2_base.txt flow/channels.tcl \
  flow/port_registers.tcl flow/macro_registers.tcl flow/apb_region.tcl flow/global_place_post.tcl flow/channel_ties.tcl \
  flow/clock_gate_split.tcl flow/scan_stitch.tcl flow/enable_trees.tcl flow/place_repair.tcl flow/reset_nets.tcl \
  flow/spare_cells.tcl flow/spare_list.tcl scripts/spare_groups.py flow/channel_cells.tcl flow/detail_place_post.tcl \
  tests/cases/pins_release_1_2_eco.txt
CTS_INPUTS := $(ORFS_RESULTS)/3_place.odb $(FUNC_SDC) $(FLOW_SDC) $(SHIFT_SDC) flow/config.mk flow/clock_trunk.tcl \
  flow/cts_repair.tcl tools/tools.mk flow/channel_cells.tcl flow/spare_check.tcl flow/spare_list.tcl
GRT_INPUTS := $(ORFS_RESULTS)/4_cts.odb flow/config.mk flow/fastroute.tcl flow/grt_repair.tcl flow/stage_summary.tcl \
  flow/channel_cells.tcl flow/spare_check.tcl flow/spare_list.tcl
ROUTE_INPUTS := $(ORFS_RESULTS)/5_1_grt.odb flow/config.mk tools/tools.mk tools/route_repair.tcl flow/kit_cuts.tcl
LIMIT_ECO_INPUTS := $(ORFS_RESULTS)/5_3_fillcell.odb flow/config.mk flow/eco_limits.tcl flow/kit_cuts.tcl flow/port_clocks.tcl \
  flow/dangling_cells.tcl tests/cases/clock_tree_release_1_1.log scripts/extract_spef.tcl scripts/check_clock_tree.tcl $(FUNC_SDC) \
  flow/channel_cells.tcl
FINAL_INPUTS := $(ORFS_RESULTS)/5_route.odb flow/config.mk flow/stage_summary.tcl flow/final_checks.tcl flow/dangling_cells.tcl \
  flow/spare_check.tcl flow/spare_list.tcl flow/channel_cells.tcl

# Hash the content of a stage's inputs, and touch the stamp only when it changes
define hash_inputs
	@mkdir -p $(STAMPS)
	@cd $(PROJECT_DIR) && sha256sum $(1) | sed 's|$(PROJECT_DIR)/||' > $@.new
	@echo 'tools: $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(THREADS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Record how long a stage took
timed = start=$$(date +%s); $(2) || exit 1; \
  echo "$$(date -u +%FT%TZ) $(1) $$(( $$(date +%s) - start )) s" | tee -a $(TIMES)

.PHONY: all synth floorplan place placed-def early ci-flow ci-checks equivalence check-floorplan check-floorplan-placed check-floorplan-bad \
  picture timing crossings clean-flow tool-versions FORCE cts grt route eco final final-picture signoff feed-points eco-revision eco-equivalence eco-picture eco-views \
  unit-picture congestion-map metal-eco metal-eco-picture spare-reach spare-picture
.DEFAULT_GOAL := all
all: final

# Synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.hash: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS))
# Synthesis reads a copy of the RTL, which the equivalence check takes as its reference
SYNTH_RTL := $(addprefix $(BUILD)/synth/,$(RTL))
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	rm -rf $(BUILD)/synth/rtl && mkdir -p $(BUILD)/synth/rtl && cp $(RTL) $(BUILD)/synth/rtl/ && echo $(SYNTH_RTL) > $(BUILD)/synth/rtl.f
	@$(call timed,synth,$(call run_synthesis,$(BUILD)/synth,$(SYNTH_RTL)))
	cat $(BUILD)/synth/cells_by_unit.txt
	touch $@
$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.done

# Floorplan: netlist, floorplan, macros and pins, rows, power grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	mkdir -p $(ORFS_RESULTS)
	@$(call timed,netlist,$(ORFS) do-yosys do-1_synth)
	@$(call timed,floorplan,$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell)
	@$(call timed,pdn,$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	grep -h '^floorplan:\|^pins:\|^scan:' $(ORFS_LOGS)/2_1_floorplan.log $(ORFS_LOGS)/2_2_floorplan_macro.log
	touch $@
$(ORFS_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.done

# Placement through global and detailed placement, scan stitched after global placement
place: $(STAMPS)/place.done
$(STAMPS)/global_place.hash: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(PLACE_INPUTS))
$(STAMPS)/global_place.done: $(STAMPS)/global_place.hash
	@$(call timed,io_placement,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop)
	@$(call timed,global_place,$(ORFS) do-3_3_place_gp)
	grep -h '^scan:' $(ORFS_LOGS)/3_3_place_gp.log
	touch $@
$(STAMPS)/place.done: $(STAMPS)/global_place.done
	@$(call timed,resize,$(ORFS) do-3_4_place_resized)
	@$(call timed,detail_place,$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc)
	touch $@

# Clock tree: trunk to the centre, trees under it, repair on the tree
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.hash: $(STAMPS)/place.done FORCE
	$(call hash_inputs,$(CTS_INPUTS))
$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	@$(call timed,cts,$(ORFS) do-4_1_cts do-4_cts)
	grep -h '^clock:\|^scan:\|^cts:' $(ORFS_LOGS)/4_1_cts.log
	touch $@

# Global route, two rounds of repair, antenna diodes
grt: $(STAMPS)/grt.done
$(STAMPS)/grt.hash: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,$(GRT_INPUTS))
$(STAMPS)/grt.done: $(STAMPS)/grt.hash
	@$(call timed,global_route,$(ORFS) do-5_1_grt)
	grep -h '^summary:\|^grt:\|$(GRT_OVERFLOW_MESSAGE)' $(ORFS_LOGS)/5_1_grt.log
	touch $@

# Detailed route and fill
route: $(STAMPS)/route.done
$(STAMPS)/route.hash: $(STAMPS)/grt.done FORCE
	$(call hash_inputs,$(ROUTE_INPUTS))
$(STAMPS)/route.done: $(STAMPS)/route.hash
	@$(call timed,detail_route,$(ORFS) do-5_2_route)
	grep -h '$(DRT_VIOLATION_MESSAGE)\|^route:' $(ORFS_LOGS)/5_2_route.log | tail -3
	@$(call timed,fill,$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# Limit ECO on the routed database; the run's pipe hides the exit status, so the last line is checked
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.hash: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(LIMIT_ECO_INPUTS))
$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	@$(call timed,eco,$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_limits.tcl RUN_LOG_NAME_STEM=5_4_eco)
	grep -h '^eco:' $(ORFS_LOGS)/5_4_eco.log
	grep -q '^eco: after' $(ORFS_LOGS)/5_4_eco.log
	touch $@

# Final database, DEF, netlist and GDS for sign-off
FINAL := $(BUILD)/final
final: $(STAMPS)/final.done
$(STAMPS)/final.hash: $(STAMPS)/eco.done FORCE
	$(call hash_inputs,$(FINAL_INPUTS))
$(STAMPS)/final.done: $(STAMPS)/final.hash
	@$(call timed,final_report,$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	@$(call timed,gds,$(ORFS) do-gds)
	mkdir -p $(FINAL)
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL)/$(DESIGN).odb
	cp $(ORFS_RESULTS)/6_final.def $(FINAL)/$(DESIGN).def
	cp $(ORFS_RESULTS)/6_final.v $(FINAL)/$(DESIGN).v
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds
	grep -h '^summary:' $(ORFS_LOGS)/6_report.log
	touch $@

# ECO revision on the routed base: reference bus on the east third of the north edge, tighter budgets
ECO_BUILD := $(BUILD)/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RESULTS := $(ECO_BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
ECO_LOGS := $(ECO_BUILD)/orfs/logs/ihp-sg13g2/$(DESIGN)/base
ECO_FINAL := $(ECO_BUILD)/final
ECO_SDC := constraints/rv40_recon_eco_func.sdc
ORFS_ECO = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ECO_BUILD)/orfs \
  PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD_DIR=$(ECO_BUILD) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
  ECO_SDC=$(PROJECT_DIR)/$(ECO_SDC)
ECO_INPUTS := $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc flow/config.mk flow/eco_revision.tcl flow/kit_cuts.tcl \
  flow/channel_cells.tcl $(ECO_SDC)

eco-revision: $(ECO_STAMPS)/final.done
$(ECO_STAMPS)/eco.hash: $(STAMPS)/eco.done FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call hash_inputs,$(ECO_INPUTS))
$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.hash
	rm -rf $(ECO_BUILD)/orfs && mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc $(ORFS_RESULTS)/spare_plan.txt $(ECO_RESULTS)/
	@$(call timed,eco_revision,$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_revision.tcl RUN_LOG_NAME_STEM=5_5_eco_revision)
	grep -h '^eco:' $(ECO_LOGS)/5_5_eco_revision.log | grep -v '^eco: resized'
	grep -q '^eco: after' $(ECO_LOGS)/5_5_eco_revision.log
	touch $@
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/eco.done
	@$(call timed,eco_final_report,$(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	@$(call timed,eco_gds,$(ORFS_ECO) do-gds)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/$(DESIGN).odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(DESIGN).gds
	grep -h '^summary:' $(ECO_LOGS)/6_report.log
	touch $@

# Trial metal-only change on a copy of the routed ECO revision: a spare buf_4 into one net, wires only
TRIAL_BUILD := $(ECO_BUILD)/trial
TRIAL_STAMPS := $(TRIAL_BUILD)/stamps
TRIAL_RESULTS := $(TRIAL_BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
TRIAL_LOGS := $(TRIAL_BUILD)/orfs/logs/ihp-sg13g2/$(DESIGN)/base
TRIAL_FINAL := $(TRIAL_BUILD)/final
ORFS_TRIAL = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(TRIAL_BUILD)/orfs \
  PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD_DIR=$(TRIAL_BUILD) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS)
TRIAL_INPUTS := $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc flow/config.mk flow/metal_eco.tcl flow/kit_cuts.tcl \
  flow/final_checks.tcl flow/spare_check.tcl flow/spare_list.tcl

metal-eco: $(TRIAL_STAMPS)/final.done
$(TRIAL_STAMPS)/trial.hash: $(ECO_STAMPS)/final.done FORCE
	@mkdir -p $(TRIAL_STAMPS)
	$(call hash_inputs,$(TRIAL_INPUTS))
$(TRIAL_STAMPS)/final.done: $(TRIAL_STAMPS)/trial.hash
	rm -rf $(TRIAL_BUILD)/orfs && mkdir -p $(TRIAL_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/spare_plan.txt $(TRIAL_RESULTS)/
	cp $(ECO_RESULTS)/6_final.sdc $(TRIAL_RESULTS)/5_route.sdc
	@$(call timed,metal_eco,$(ORFS_TRIAL) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco)
	grep -h '^trial:' $(TRIAL_LOGS)/6_0_metal_eco.log
	grep -q '^trial: after, written' $(TRIAL_LOGS)/6_0_metal_eco.log
	@$(call timed,trial_final_report,$(ORFS_TRIAL) do-6_final.sdc do-6_report)
	@$(call timed,trial_gds,$(ORFS_TRIAL) do-gds)
	mkdir -p $(TRIAL_FINAL)
	cp $(TRIAL_RESULTS)/6_final.odb $(TRIAL_FINAL)/$(DESIGN).odb
	cp $(TRIAL_RESULTS)/6_final.def $(TRIAL_FINAL)/$(DESIGN).def
	cp $(TRIAL_RESULTS)/6_final.v $(TRIAL_FINAL)/$(DESIGN).v
	cp $(TRIAL_RESULTS)/6_final.gds $(TRIAL_FINAL)/$(DESIGN).gds
	cp $(TRIAL_RESULTS)/trial_change.txt $(TRIAL_FINAL)/
	grep -h '^summary:' $(TRIAL_LOGS)/6_report.log
	touch $@
metal-eco-picture: $(TRIAL_STAMPS)/final.done
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen DEF=$(TRIAL_FINAL)/$(DESIGN).def IMAGE=$(TRIAL_FINAL)/$(DESIGN).png \
	  LEFS="$(TECH_LEF) $(SYNTH_LEFS)" openroad -exit flow/picture.tcl

# ECO revision: proof against the frozen RTL, picture and hand-off views
eco-equivalence: $(ECO_STAMPS)/final.done
	$(call run_equivalence,$(ECO_BUILD)/equivalence,$(ECO_FINAL)/$(DESIGN).v,$(BUILD)/synth/stages,$$(cat $(BUILD)/synth/rtl.f))
eco-picture: $(ECO_STAMPS)/final.done
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL)/$(DESIGN).def IMAGE=$(ECO_FINAL)/$(DESIGN).png \
	  LEFS="$(TECH_LEF) $(SYNTH_LEFS)" openroad -exit flow/picture.tcl
eco-views: $(ECO_STAMPS)/final.done
	$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD)/handoff VIEWS_DB=$(ECO_FINAL)/$(DESIGN).odb FUNC_SDC=$(ECO_SDC) \
	  VIEWS_PLAN=$(ECO_RESULTS)/spare_plan.txt

# Routed layout picture
final-picture: $(STAMPS)/final.done
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen DEF=$(FINAL)/$(DESIGN).def IMAGE=$(FINAL)/$(DESIGN).png \
	  LEFS="$(TECH_LEF) $(SYNTH_LEFS)" openroad -exit flow/picture.tcl

# Standard cells by unit, on the final DEF unless UNIT_DEF names another
UNIT_DEF ?= $(FINAL)/$(DESIGN).def
$(FINAL)/$(DESIGN).def: $(STAMPS)/final.done
unit-picture: $(UNIT_DEF)
	cd $(PROJECT_DIR) && python3 flow/unit_picture.py --def $< --netlist $(BUILD)/synth/$(DESIGN).v \
	  $(addprefix --lef ,$(TECH_LEF) $(SYNTH_LEFS)) --title "$(DESIGN) cells by unit ($(notdir $<))" \
	  $(BUILD)/$(basename $(notdir $<))_units.png

# The spare groups over the cells by unit
spare-picture: $(UNIT_DEF)
	cd $(PROJECT_DIR) && python3 flow/unit_picture.py --spares --def $< --netlist $(BUILD)/synth/$(DESIGN).v \
	  $(addprefix --lef ,$(TECH_LEF) $(SYNTH_LEFS)) --title "$(DESIGN) spare groups over the cells by unit ($(notdir $<))" \
	  $(BUILD)/$(basename $(notdir $<))_spares.png

# Usage against capacity of each gcell after global routing and its repairs
congestion-map: $(STAMPS)/grt.done
	cd $(PROJECT_DIR) && DB=$(ORFS_RESULTS)/5_1_grt.odb CONGESTION=$(BUILD)/$(DESIGN)_congestion.csv \
	  $(LAYOUT_RUN) flow/congestion_map.tcl
	cd $(PROJECT_DIR) && python3 flow/congestion_map.py $(BUILD)/$(DESIGN)_congestion.csv \
	  $(BUILD)/$(DESIGN)_congestion.png --title "$(DESIGN) global route congestion after repair (5_1_grt.odb)"

# Whole sign-off from a clean build
SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff_full
SIGNOFF_ARGS ?=
ECO_SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff_eco
TRIAL_SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff_trial
signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory final final-picture unit-picture spare-picture congestion-map views eco-revision eco-picture \
	  eco-views metal-eco metal-eco-picture
	cd $(PROJECT_DIR) && status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory -k own-checks || status=1; \
	  signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory -k eco-own-checks eco-equivalence || status=1; \
	  signoff run signoff/$(DESIGN)_trial.toml -j $(THREADS) --out $(TRIAL_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	  exit $$status

# Supply feed points for the IR analysis, generated from the routed DEF
feed-points: $(STAMPS)/final.done
	cd $(PROJECT_DIR) && python3 scripts/feed_points.py $(FINAL)/$(DESIGN).def signoff/$(DESIGN).power.toml

# Placed DEF for the early sign-off check
placed-def: $(BUILD)/$(DESIGN)_placed.def
$(BUILD)/$(DESIGN)_placed.def: $(STAMPS)/place.done flow/write_def.tcl
	cd $(PROJECT_DIR) && DB=$(ORFS_RESULTS)/3_place.odb DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
early: $(BUILD)/$(DESIGN)_placed.def
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) --early $<

# Floorplan and scan targets on the placed design
# It passes only when the log's last line is the script's PASS, so that a stop part-way fails it
check-floorplan: $(STAMPS)/place.done
	@$(MAKE) --no-print-directory check-floorplan-placed
CHECK_FLOORPLAN_DB ?= $(ORFS_RESULTS)/3_place.odb
CHECK_FLOORPLAN_LOG ?= $(BUILD)/check_floorplan.log
check-floorplan-placed:
	cd $(PROJECT_DIR) && DB=$(CHECK_FLOORPLAN_DB) CONFIG=flow/config.mk STAGE=placed \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_FLOORPLAN_LOG)
	@tail -1 $(CHECK_FLOORPLAN_LOG) | grep -qx 'check: PASS'

# The placed floorplan check on a database that does not exist, which must fail
check-floorplan-bad:
	mkdir -p $(BUILD)/check_floorplan_bad
	@$(MAKE) --no-print-directory check-floorplan-placed CHECK_FLOORPLAN_DB=$(BUILD)/check_floorplan_bad/missing.odb \
	  CHECK_FLOORPLAN_LOG=$(BUILD)/check_floorplan_bad/check.log > $(BUILD)/check_floorplan_bad/make.log 2>&1; \
	  code=$$?; echo "check-floorplan bad: missing database: exit $$code, last line: $$(tail -1 $(BUILD)/check_floorplan_bad/check.log)"; \
	  if [ $$code != 0 ]; then echo 'check-floorplan bad: PASS'; else echo 'check-floorplan bad: FAIL'; exit 1; fi

# Continuous integration: through global placement, then the checks
ci-flow: $(STAMPS)/global_place.done
	$(MAKE) --no-print-directory ci-checks
ci-checks:
	rm -f $(BUILD)/ci_checks.log
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  cd $(PROJECT_DIR) && DB=$(ORFS_RESULTS)/3_3_place_gp.odb SDC=$$sdc LIBS="$(SYNTH_LIBS)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) flow/ci_checks.tcl 2>&1 | tee -a $(BUILD)/ci_checks.log; \
	done
	cd $(PROJECT_DIR) && DB=$(ORFS_RESULTS)/2_floorplan.odb $(LAYOUT_RUN) flow/check_grid.tcl 2>&1 \
	  | tee -a $(BUILD)/ci_checks.log
	cd $(PROJECT_DIR) && DB=$(ORFS_RESULTS)/3_3_place_gp.odb CONFIG=flow/config.mk STAGE=global \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | tee -a $(BUILD)/ci_checks.log
	@log=$(BUILD)/ci_checks.log; \
	if grep -E 'WARNING STA-[0-9]+|^ci: FAIL|^check: FAIL' $$log || \
	   [ $$(grep -c '^ci: [0-9]* failures in' $$log) -ne 2 ] || \
	   [ $$(grep -c '^ci: pass power grid' $$log) -ne 2 ] || \
	   [ $$(grep -c '^check: [0-9]* failures' $$log) -ne 1 ]; then \
	  echo "ci-flow: FAIL"; exit 1; else echo "ci-flow: PASS"; fi

# Equivalence of the last netlist of the CI flow with the RTL
equivalence: $(STAMPS)/global_place.done
	cd $(PROJECT_DIR) && DB=$(ORFS_RESULTS)/3_3_place_gp.odb VERILOG=$(BUILD)/$(DESIGN)_gp.v \
	  $(LAYOUT_RUN) flow/write_netlist.tcl
	@echo "$$(date -u +%FT%TZ) equivalence start" >> $(TIMES)
	$(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/$(DESIGN)_gp.v,$(BUILD)/synth/stages,$$(cat $(BUILD)/synth/rtl.f))
	@echo "$$(date -u +%FT%TZ) equivalence end" >> $(TIMES)

# Layout picture
picture: $(BUILD)/$(DESIGN)_placed.def
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(BUILD)/$(DESIGN)_placed.png \
	  LEFS="$(TECH_LEF) $(SYNTH_LEFS)" openroad -exit flow/picture.tcl

# Placed timing by unit and port budgets
timing: $(STAMPS)/place.done
	cd $(PROJECT_DIR) && DB=$(ORFS_RESULTS)/3_place.odb SDC=$(FUNC_SDC) LIBS="$(SYNTH_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(BUILD)/timing_place.txt $(LAYOUT_RUN) flow/report_timing.tcl
	sed -n '1,/^$$/p;/endpoint unit/,/^Startpoint/p' $(BUILD)/timing_place.txt

# Nets that pass each macro strip through its end channels
crossings: $(STAMPS)/place.done
	cd $(PROJECT_DIR) && DB=$(ORFS_RESULTS)/3_place.odb $(LAYOUT_RUN) flow/crossing_count.tcl 2>&1 \
	  | grep -v '^\[INFO\|^read\|generated-by' | tee $(BUILD)/crossings.txt

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Project checks and simulations
include $(PROJECT_DIR)/scripts/checks.mk
include $(PROJECT_DIR)/tools/sim.mk
include $(PROJECT_DIR)/tools/views.mk
include $(PROJECT_DIR)/formal/formal.mk
