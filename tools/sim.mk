# Simulations of the rv40_recon benches

SIMULATOR ?= poppy
SIM_BUILD ?= $(PROJECT_DIR)/build/sim
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Unit benches, each with its file list in tests/unit/ and its plusargs
UNIT_LISTS ?= tests/unit
UNIT_BENCHES := sequencer apb reconstruct syntax_transform interpolator intra_predictor deblocking_filter
unit_top = $(patsubst apb_tb,apb_registers_tb,$(1)_tb)
unit_args_syntax_transform := +cases=tests/cases/unit_transform

# Each bench's own pass line, which must be the last line of its log
unit_pass_sequencer := BENCH PASS
unit_pass_apb := BENCH PASS
unit_pass_reconstruct := BENCH PASS
unit_pass_syntax_transform := syntax_transform_tb: PASS, [0-9]+ MBs
unit_pass_interpolator := interpolator_tb: [0-9]+ passed, 0 failed
unit_pass_intra_predictor := intra_predictor_tb: PASS, [0-9]+ blocks checked
unit_pass_deblocking_filter := [0-9]+ passed, 0 failed

.PHONY: unit-tests xcheck $(addprefix unit-,$(UNIT_BENCHES))
unit-tests: $(addprefix unit-,$(UNIT_BENCHES))
# Pass only a clean exit whose last line is the bench's pass line, with no BENCH FAIL in the log, because some
# benches report a failed check or their watchdog with $display and $finish, which exits 0
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(SIM_BUILD)
	@log=$(SIM_BUILD)/unit_$*.log; \
	  cd $(PROJECT_DIR) && $(SIMULATOR) sim -f $(UNIT_LISTS)/$*.f --top $(call unit_top,$*) --seed 1 $(unit_args_$*) \
	  > $$log 2>&1; status=$$?; last=$$(tail -1 $$log); \
	  if [ $$status -eq 0 ] && printf '%s\n' "$$last" | grep -qxE '$(unit_pass_$*)' && ! grep -q '^BENCH FAIL' $$log; then \
	    tail -3 $$log; echo "unit $*: PASS"; \
	  else \
	    tail -20 $$log; echo "unit $*: FAIL, exit $$status, last line: $${last:-none}"; exit 1; \
	  fi

# The unit gate on two faulty copies of the APB registers, each of which must fail: a changed ID_VALUE, which the
# registers' bench reports with BENCH FAIL and a clean exit, and an apb_pready that never rises, which ends in the
# bench's watchdog
UNIT_BAD = $(abspath $(SIM_BUILD)/unit_bad)
.PHONY: unit-tests-bad
unit-tests-bad:
	@status=0; cd $(PROJECT_DIR); \
	for entry in "id_value:s/ID_VALUE = 32.h5256_3430;/ID_VALUE = 32\x27h5256_3431;/" \
	  "no_pready:s/apb_pready  <= 1.b1;/apb_pready  <= 1\x27b0;/"; do \
	  name=$${entry%%:*}; edit=$${entry#*:}; dir=$(UNIT_BAD)/$$name; mkdir -p $$dir; \
	  sed "$$edit" rtl/apb_registers.sv > $$dir/apb_registers.sv; \
	  if cmp -s rtl/apb_registers.sv $$dir/apb_registers.sv; then echo "unit bad: $$name: the edit changed nothing"; status=1; continue; fi; \
	  sed "s#^rtl/apb_registers.sv\$$#$$dir/apb_registers.sv#" tests/unit/apb.f > $$dir/apb.f; \
	  grep -qx "$$dir/apb_registers.sv" $$dir/apb.f || { echo "unit bad: $$name: file list not changed"; status=1; continue; }; \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile unit-apb UNIT_LISTS=$$dir SIM_BUILD=$$dir > $$dir/gate.log 2>&1; \
	  code=$$?; echo "unit bad: $$name: exit $$code, $$(grep '^BENCH FAIL' $$dir/unit_apb.log | tail -1), $$(grep '^unit apb:' $$dir/gate.log)"; \
	  [ $$code != 0 ] && grep -q '^unit apb: FAIL' $$dir/gate.log && grep -q '^BENCH FAIL' $$dir/unit_apb.log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo 'unit bad: PASS'; else echo 'unit bad: FAIL'; exit 1; fi

# Design with the kit's SRAM and cell models
DESIGN_FILES = +define+FUNCTIONAL $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach m,256x32 256x64 64x64,$(SRAM_MODELS)/RM_IHPSG13_1P_$(m)_c2_bm_bist.v) \
  $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
  $(shell python3 -c "import json;print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")

# Four-state check that no control output is unknown after reset
XCHECK_FILES = $(DESIGN_FILES) tb/xcheck_tb.sv
xcheck:
	@mkdir -p $(SIM_BUILD)
	cd $(PROJECT_DIR) && $(SIMULATOR) sim $(XCHECK_FILES) --top xcheck_tb --seed 1 > $(SIM_BUILD)/xcheck.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/xcheck.log; echo "xcheck: FAIL"; exit 1; }
	@tail -3 $(SIM_BUILD)/xcheck.log; echo "xcheck: PASS"

# Top-level bench in the four-state simulator, one process for each run of design.json
read_design = $(shell python3 -c "import json;design=json.load(open('$(PROJECT_DIR)/design.json'));print($(1))")
BENCH_TESTS := $(call read_design,' '.join(word[6:] for entry in design['bench']['plusargs'] for word in entry.split() if word.startswith('+test=')))
BENCH_TOP = $(call read_design,design['bench']['top'])
BENCH_FILES = $(DESIGN_FILES) $(call read_design,' '.join(design['bench']['files']))
BENCH_PERIOD_NS = $(call read_design,design['clocks'][0]['period_ns'])
BENCH_TIMEOUT ?= 40m
BENCH_PLUSARGS ?=

# Take a run's whole plusargs entry, or +test=NAME alone for a test that design.json does not list
bench_args = $(call read_design,([entry for entry in design['bench']['plusargs'] if '+test=$(1)' in entry.split()] + ['+test=$(1)'])[0])

.PHONY: bench-four-state $(addprefix bench-four-state-,$(BENCH_TESTS))
bench-four-state:
	$(if $(strip $(BENCH_TESTS)),,$(error no bench runs read from design.json))
	@$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile -k $(addprefix bench-four-state-,$(BENCH_TESTS)) \
	  BENCH_TOP='$(BENCH_TOP)' BENCH_FILES='$(BENCH_FILES)' BENCH_PERIOD_NS='$(BENCH_PERIOD_NS)' \
	  || { echo "bench-four-state: FAIL"; exit 1; }
	@echo "bench-four-state: $(words $(BENCH_TESTS)) runs PASS"

# Pass only a clean exit whose last verdict is BENCH PASS, because a failed check stops with $finish and exit 0
$(addprefix bench-four-state-,$(BENCH_TESTS)): bench-four-state-%:
	@mkdir -p $(SIM_BUILD)
	@log=$(SIM_BUILD)/bench_$*.log; start=$$(date +%s%N); \
	  cd $(PROJECT_DIR) && timeout $(BENCH_TIMEOUT) $(SIMULATOR) sim $(BENCH_FILES) --top $(BENCH_TOP) --seed 1 \
	  --threads 1 --build-threads 1 $(call bench_args,$*) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    grep '^FIGURE' $$log; echo "bench $*: PASS in $$seconds s"; \
	  else \
	    tail -20 $$log; echo "bench $*: FAIL in $$seconds s, exit $$status, $${verdict:-no verdict}"; exit 1; \
	  fi

# SRAM accesses of each unit on the workload run, counted around the unchanged top-level bench
.PHONY: sram-access
sram-access:
	@mkdir -p $(SIM_BUILD)
	cd $(PROJECT_DIR) && $(SIMULATOR) sim $(BENCH_FILES) tb/sram_access_count.sv --top sram_access_count --seed 1 \
	  $(call bench_args,workload) +period_ns=$(BENCH_PERIOD_NS) > $(SIM_BUILD)/sram_access.log 2>&1 \
	  && grep -q '^BENCH PASS' $(SIM_BUILD)/sram_access.log && grep -q '^ACCESS mbs' $(SIM_BUILD)/sram_access.log \
	  || { tail -20 $(SIM_BUILD)/sram_access.log; echo "sram-access: FAIL"; exit 1; }
	@grep '^ACCESS' $(SIM_BUILD)/sram_access.log
