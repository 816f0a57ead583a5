# Formal proofs of the surviving mutants

FORMAL_BUILD ?= $(PROJECT_DIR)/build/formal
FORMAL_DIR := $(PROJECT_DIR)/formal
FORMAL_RTL := $(PROJECT_DIR)/rtl

.PHONY: proofs proof-sequencer proof-sequencer-control proof-latency-25 proof-latency-26
proofs: proof-sequencer proof-sequencer-control proof-latency-25 proof-latency-26

# Leave out the RTL's concurrent assertions, which the formal reader cannot read
STRIP_ASSERTIONS := -e '/^  assert property/,/else \$$error/d'

# Lost reset of the first stage of the APB reset synchronizer
LOST_RESET_SYNCHRONIZER := -e 's/^module synchronizer$$/module synchronizer_lost_reset/' \
  -e "/first_stage <= 1'b0;/d" -e '/first_stage <= d;/d' \
  -e 's/^endmodule$$/  always_ff @(posedge clk) begin\n    first_stage <= d;\n  end\n\nendmodule/'
LOST_RESET_SEQUENCER := -e 's/^module mb_sequencer$$/module mb_sequencer_lost_reset/' \
  -e 's/^  synchronizer u_apb_reset_sync (/  synchronizer_lost_reset u_apb_reset_sync (/'

# Control whose capture in IDLE leaves the discard flag set
DISCARD_KEPT := -e "/IDLE: begin/,/<= CONFIRM;/{/discard *<= 1'b0;/d}"

# Write the sources of the sequencer miter into $(1), with the edits $(2) on both copies
define sequencer_sources
	@[ $$(grep -cx 'module synchronizer' $(FORMAL_RTL)/synchronizer.sv) = 1 ] && \
	  [ $$(grep -c "^ *first_stage <= 1'b0;$$" $(FORMAL_RTL)/synchronizer.sv) = 1 ] && \
	  [ $$(grep -c '^ *first_stage <= d;$$' $(FORMAL_RTL)/synchronizer.sv) = 1 ] && \
	  [ $$(grep -cx 'module mb_sequencer' $(FORMAL_RTL)/mb_sequencer.sv) = 1 ] && \
	  [ $$(grep -cx '  synchronizer u_apb_reset_sync (' $(FORMAL_RTL)/mb_sequencer.sv) = 1 ] || \
	  { echo "formal: the RTL no longer has the lines that the mutant edits"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	cp $(FORMAL_RTL)/rv40_pkg.sv $(FORMAL_RTL)/synchronizer.sv $(FORMAL_RTL)/clock_gate.sv $(FORMAL_DIR)/sequencer_miter.sv $(1)/
	sed $(STRIP_ASSERTIONS) $(2) $(FORMAL_RTL)/mb_sequencer.sv > $(1)/mb_sequencer.sv
	sed $(LOST_RESET_SYNCHRONIZER) $(FORMAL_RTL)/synchronizer.sv > $(1)/synchronizer_lost_reset.sv
	sed $(LOST_RESET_SEQUENCER) $(1)/mb_sequencer.sv > $(1)/mb_sequencer_lost_reset.sv
	@! grep -q 'assert property' $(1)/mb_sequencer.sv || { echo "formal: an assertion of the sequencer was left in"; exit 1; }
endef

# Run task $(3) of job $(2) in folder $(1), and require status $(4), from a failed assertion $(5) where given
define run_proof
	@echo "proof $(notdir $(1)): running task $(3) of formal/$(2).sby"
	cd $(1)/sources && sby -f -d $(1)/run $(FORMAL_DIR)/$(2).sby $(3) > $(1)/sby.log 2>&1; true
	@grep -h 'summary: ' $(1)/run/logfile.txt 2>/dev/null | sed 's/.*summary: /  /' | grep -v 'Elapsed process'; \
	status=$$(cut -d' ' -f1 $(1)/run/status 2>/dev/null); \
	if [ "$$status" = "$(4)" ] && { [ -z "$(5)" ] || grep -q 'failed assertion $(5) .*step' $(1)/run/logfile.txt; }; then \
	  echo "proof $(notdir $(1)): $$status, as expected"; \
	else \
	  tail -5 $(1)/sby.log; echo "proof $(notdir $(1)): $${status:-no result}, expected $(4)"; exit 1; \
	fi
endef

# Sequencer outputs and record-load enable equal with and without the lost reset, by k-induction
proof-sequencer:
	$(call sequencer_sources,$(FORMAL_BUILD)/sequencer/sources,)
	$(call run_proof,$(FORMAL_BUILD)/sequencer,sequencer,lost_reset,PASS)

# The same miter on a sequencer that keeps the discard flag, which must show a difference at the outputs
proof-sequencer-control:
	$(call sequencer_sources,$(FORMAL_BUILD)/sequencer-control/sources,$(DISCARD_KEPT))
	@[ $$(grep -c "discard *<= 1'b0;" $(FORMAL_RTL)/mb_sequencer.sv) -eq \
	  $$(( $$(grep -c "discard *<= 1'b0;" $(FORMAL_BUILD)/sequencer-control/sources/mb_sequencer.sv) + 1 )) ] || \
	  { echo "formal: the discard edit no longer matches the RTL"; exit 1; }
	$(call run_proof,$(FORMAL_BUILD)/sequencer-control,sequencer,discard_kept,FAIL,sequencer_miter.same_outputs)

# First residual block of a step 25 cycles after step_start at the earliest, so a bound of 26 fails
LATENCY_SOURCES := $(addprefix $(FORMAL_RTL)/,rv40_pkg.sv transform_butterfly.sv clock_gate.sv inverse_transform.sv) \
  $(FORMAL_DIR)/residual_latency.sv

proof-latency-25 proof-latency-26: proof-latency-%:
	rm -rf $(FORMAL_BUILD)/latency-$*/sources && mkdir -p $(FORMAL_BUILD)/latency-$*/sources
	cp $(LATENCY_SOURCES) $(FORMAL_BUILD)/latency-$*/sources/
	$(call run_proof,$(FORMAL_BUILD)/latency-$*,latency,bound_$*,$(if $(filter 25,$*),PASS,FAIL),$(if $(filter 26,$*),residual_latency.early_residual))
