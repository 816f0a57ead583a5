# Hand-off views of the routed layout

VIEWS_DB ?= $(FINAL)/$(DESIGN).odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SDC := constraints/$(DESIGN)_views.sdc

# Each corner's cells and SRAMs; the SRAMs' fast view is characterized at -55 C
sram_corner = $(subst _m40C,_m55C,$(1))
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_$(call sram_corner,$(1)).lib)

VIEWS_PLAN ?= $(ORFS_RESULTS)/spare_plan.txt
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _pg.v _pins.txt _func.sdc _shift.sdc _spares.csv) \
  $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(c).lib $(VIEWS)/$(DESIGN)_$(c).spef)
VIEWS_INPUTS := $(VIEWS_DB) flow/views.tcl $(VIEWS_SDC) $(FUNC_SDC) tools/views.mk

.PHONY: views
views: $(VIEW_FILES)
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES))

# The flow's own layout is finished first; another one named by VIEWS_DB is taken as it stands
$(FINAL)/$(DESIGN).odb: $(STAMPS)/final.done

$(STAMPS)/views.hash: $(VIEWS_DB) FORCE
	$(call hash_inputs,$(VIEWS_INPUTS))

# Timing model and parasitics, one session a corner
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(STAMPS)/views.hash
	mkdir -p $(VIEWS)
	@$(call timed,views_$*,cd $(PROJECT_DIR) && DB=$(VIEWS_DB) VIEWS=$(VIEWS) CORNER=$* \
	  LIBS="$(call corner_libs,$*)" SDC=$(VIEWS_SDC) FUNC_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/views.tcl > $(VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/$*.log; exit 1; })
	grep -h '^views:\|ERROR\|LPN-0006' $(VIEWS)/$*.log

# Abstract, netlists and pin order
$(addprefix $(VIEWS)/$(DESIGN),.lef .v _pg.v _pins.txt) &: $(STAMPS)/views.hash
	mkdir -p $(VIEWS)
	@$(call timed,views_abstract,cd $(PROJECT_DIR) && DB=$(VIEWS_DB) VIEWS=$(VIEWS) CORNER= \
	  $(LAYOUT_RUN) flow/views.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; })
	grep -h '^views:\|ERROR' $(VIEWS)/abstract.log

# Layout and constraints as they are
# The GDS is written with the database, so the database's hash stands for both.
$(VIEWS)/$(DESIGN).gds: $(STAMPS)/views.hash
	mkdir -p $(VIEWS)
	cp $(VIEWS_GDS) $@
$(VIEWS)/$(DESIGN)_func.sdc: $(PROJECT_DIR)/$(FUNC_SDC)
	mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(DESIGN)_shift.sdc: $(PROJECT_DIR)/$(SHIFT_SDC)
	mkdir -p $(VIEWS)
	cp $< $@

# The spare cells, from the routed DEF beside the database and the plan of the groups
$(VIEWS)/$(DESIGN)_spares.csv: $(STAMPS)/views.hash
	mkdir -p $(VIEWS)
	cd $(PROJECT_DIR) && python3 scripts/spare_list.py $(VIEWS_DB:.odb=.def) $(VIEWS_PLAN) $@
