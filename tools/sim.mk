# Simulations of the rv40_recon benches

SIMULATOR ?= poppy
SIM_BUILD := $(PROJECT_DIR)/build/sim
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Unit benches, each with its file list in tests/unit/ and its plusargs
UNIT_BENCHES := sequencer apb reconstruct syntax_transform interpolator intra_predictor deblocking_filter
unit_top = $(patsubst apb_tb,apb_registers_tb,$(1)_tb)
unit_args_syntax_transform := +cases=tests/cases/unit_transform

.PHONY: unit-tests xcheck $(addprefix unit-,$(UNIT_BENCHES))
unit-tests: $(addprefix unit-,$(UNIT_BENCHES))
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(SIM_BUILD)
	cd $(PROJECT_DIR) && $(SIMULATOR) sim -f tests/unit/$*.f --top $(call unit_top,$*) --seed 1 $(unit_args_$*) \
	  > $(SIM_BUILD)/unit_$*.log 2>&1 || { tail -20 $(SIM_BUILD)/unit_$*.log; echo "unit $*: FAIL"; exit 1; }
	@tail -3 $(SIM_BUILD)/unit_$*.log; echo "unit $*: PASS"

# Four-state check that no control output is unknown after reset
XCHECK_FILES = +define+FUNCTIONAL $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach m,256x32 256x64 64x64,$(SRAM_MODELS)/RM_IHPSG13_1P_$(m)_c2_bm_bist.v) \
  $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
  $(shell python3 -c "import json;print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))") tb/xcheck_tb.sv
xcheck:
	@mkdir -p $(SIM_BUILD)
	cd $(PROJECT_DIR) && $(SIMULATOR) sim $(XCHECK_FILES) --top xcheck_tb --seed 1 > $(SIM_BUILD)/xcheck.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/xcheck.log; echo "xcheck: FAIL"; exit 1; }
	@tail -3 $(SIM_BUILD)/xcheck.log; echo "xcheck: PASS"
