# ----------------------------------------------------------------------
# equiv.mk : eqcheck proofs of the netlists against the RTL
# ----------------------------------------------------------------------

EQUIV_DIR      ?= build/equiv
EQUIV_TOP      ?= $(SYNTH_TOP)
EQUIV_CLOCKS   ?= core_clk cmd_clk
EQUIV_SCAN_OUT ?= scan_out
EQUIV_HOLD     ?= scan_en=0
EQUIV_BUDGET_S ?= 600
EQUIV_THREADS  ?= $(THREADS)
EQUIV_PLACED   ?= $(BUILD)/place.v

EQUIV_JOB      := $(PYTHON) tools/equiv_job.py

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Slow corner of each Vt, then the macros
EQUIV_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
                    $(lastword $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))))) \
                  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(EQUIV_LIB_DIR)/$(macro).lib)

# ----------------------------------------------------------------------
# Proof runner
# ----------------------------------------------------------------------

# $(call equiv_against_reference,NAME,REFERENCE,NETLIST)
define equiv_against_reference
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/inputs
	cp $(2) $(2).boxes $(EQUIV_DIR)/$(1)/inputs/
	$(EQUIV_JOB) strip $(3) $(EQUIV_DIR)/$(1)/inputs/netlist.v $(addprefix --port ,$(EQUIV_SCAN_OUT))
endef

# $(call equiv_run,NAME,TOP,JOB OPTIONS) writes the job and runs it, and
# leaves the exit code in exit.txt. eqcheck refuses a path through a
# symbolic link and an input in its own folder, so it runs in the real
# path of the proof folder with its inputs one folder below.
define equiv_run
	$(EQUIV_JOB) job --top $(2) $(3) --netlist inputs/netlist.v \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	  $(addprefix --constant ,$(EQUIV_HOLD)) --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) \
	  --out $(EQUIV_DIR)/$(1)/job.yaml
	@echo "== equivalence $(1)"
	@cd "$$(readlink -f $(EQUIV_DIR)/$(1))" || exit 1; \
	  status=0; $(TIMER) -o time.txt $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	  echo $$status > exit.txt; \
	  grep -h 'Verdict' run.log; tail -n 1 time.txt
endef

# $(call equiv_pass,NAME) fails unless the proof ended in exit 0. Exit 2
# (no answer) is a failure too, because a real difference can end there.
define equiv_pass
	@test "$$(cat $(EQUIV_DIR)/$(1)/exit.txt)" = 0 || { \
	  grep -hE 'Found difference|diagnosis|Verdict' $(EQUIV_DIR)/$(1)/run.log | head -n 20; \
	  echo "$(1): eqcheck exit $$(cat $(EQUIV_DIR)/$(1)/exit.txt), not proved"; exit 1; }
	@touch $(EQUIV_DIR)/$(1)/passed
endef

EQUIV_STAMP = scripts/content_stamp.sh $@ "VERSION=$$($(EQUIV) --version)" \
              "EQUIV_CLOCKS=$(EQUIV_CLOCKS)" "EQUIV_HOLD=$(EQUIV_HOLD)" \
              EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) -- tools/equiv_job.py tools/equiv.mk

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------

EQUIV_REFERENCE := $(EQUIV_DIR)/reference/$(EQUIV_TOP).v

# The reference follows the synthesis stamp and netlist, not the RTL's
# dates, so that both come from the same RTL.
$(EQUIV_REFERENCE): $(SYNTH_DIR)/synth.inputs $(SYNTH_NETLIST)
	mkdir -p $(@D)
	$(SYNTH) ref --top $(EQUIV_TOP) -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) --ignore-assertions \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUT)) \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 \
	  || { tail -n 20 $(@D)/reference.log; rm -f $@; exit 1; }
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(@D)/findings.txt || true

# ----------------------------------------------------------------------
# Synthesized netlist against the RTL
# ----------------------------------------------------------------------

$(EQUIV_DIR)/synth_proof.inputs: $(EQUIV_REFERENCE) $(SYNTH_NETLIST) equiv-inputs-always
	$(EQUIV_STAMP) $(EQUIV_REFERENCE) $(SYNTH_NETLIST)

$(EQUIV_DIR)/synth_proof/passed: $(EQUIV_DIR)/synth_proof.inputs
	$(call equiv_against_reference,synth_proof,$(EQUIV_REFERENCE),$(SYNTH_NETLIST))
	$(call equiv_run,synth_proof,$(EQUIV_TOP),--golden inputs/$(notdir $(EQUIV_REFERENCE)) --hints $(SYNTH_DIR)/stages)
	$(call equiv_pass,synth_proof)

# ----------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------

# place.odb is the last database of the layout, after the scan swap and
# the stitch.
$(BUILD)/netlist.inputs: $(BUILD)/place.odb inputs-always
	$(call hash_inputs,$(BUILD)/place.inputs flow/write_netlist.tcl)

$(BUILD)/place.v: $(BUILD)/netlist.inputs
	$(call run_stage,write_netlist)

# The routed netlist, with the clock trees and the repair buffers
$(BUILD)/route_netlist.inputs: $(BUILD)/route.odb inputs-always
	$(call hash_inputs,$(BUILD)/route.inputs flow/write_netlist.tcl)

$(BUILD)/route.v: export NETLIST_STAGE := route
$(BUILD)/route.v: $(BUILD)/route_netlist.inputs
	$(call run_stage,write_netlist)

# The netlist after the ECO on the routed block, the last of the flow
$(BUILD)/eco_netlist.inputs: $(BUILD)/eco.odb inputs-always
	$(call hash_inputs,$(BUILD)/eco.inputs flow/write_netlist.tcl)

$(BUILD)/eco.v: export NETLIST_STAGE := eco
$(BUILD)/eco.v: $(BUILD)/eco_netlist.inputs
	$(call run_stage,write_netlist)

# The layout keeps the register names of the netlist it was given, so the
# two are compared register by register. The proof against the RTL can
# spend its whole budget on a fault and end with no answer, while this one
# names the cell in seconds.
$(EQUIV_DIR)/layout_proof.inputs: $(NETLIST) $(EQUIV_PLACED) equiv-inputs-always
	$(EQUIV_STAMP) $(NETLIST) $(EQUIV_PLACED)

$(EQUIV_DIR)/layout_proof/passed: $(EQUIV_DIR)/layout_proof.inputs
	rm -rf $(EQUIV_DIR)/layout_proof
	mkdir -p $(EQUIV_DIR)/layout_proof/inputs
	$(EQUIV_JOB) strip $(NETLIST) $(EQUIV_DIR)/layout_proof/inputs/golden.v $(addprefix --port ,$(EQUIV_SCAN_OUT))
	$(EQUIV_JOB) strip $(EQUIV_PLACED) $(EQUIV_DIR)/layout_proof/inputs/netlist.v $(addprefix --port ,$(EQUIV_SCAN_OUT))
	$(call equiv_run,layout_proof,$(EQUIV_TOP),--golden inputs/golden.v --golden-kind netlist)
	$(call equiv_pass,layout_proof)

$(EQUIV_DIR)/place_proof.inputs: $(EQUIV_REFERENCE) $(EQUIV_PLACED) equiv-inputs-always
	$(EQUIV_STAMP) $(EQUIV_REFERENCE) $(EQUIV_PLACED)

$(EQUIV_DIR)/place_proof/passed: $(EQUIV_DIR)/place_proof.inputs $(EQUIV_DIR)/layout_proof/passed
	$(call equiv_against_reference,place_proof,$(EQUIV_REFERENCE),$(EQUIV_PLACED))
	$(call equiv_run,place_proof,$(EQUIV_TOP),--golden inputs/$(notdir $(EQUIV_REFERENCE)) --hints $(SYNTH_DIR)/stages)
	$(call equiv_pass,place_proof)

# ----------------------------------------------------------------------
# Rejection test
# ----------------------------------------------------------------------

# The rule must reject tests/cases/equiv_bad_netlist.v, where one flop of
# equiv_small takes a | b in place of a & b, with exit 1 and name the OR
# gate. Any other exit means that the rule cannot tell.
EQUIV_SMALL := $(EQUIV_DIR)/small_reference/equiv_small.v

equiv-test:
	mkdir -p $(dir $(EQUIV_SMALL))
	$(SYNTH) ref --top equiv_small $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUT)) \
	  -o $(EQUIV_SMALL) tests/cases/equiv_small.sv > $(dir $(EQUIV_SMALL))reference.log 2>&1 \
	  || { tail -n 20 $(dir $(EQUIV_SMALL))reference.log; exit 1; }
	$(call equiv_against_reference,small_proof,$(EQUIV_SMALL),tests/cases/equiv_bad_netlist.v)
	$(call equiv_run,small_proof,equiv_small,--golden inputs/$(notdir $(EQUIV_SMALL)))
	@test "$$(cat $(EQUIV_DIR)/small_proof/exit.txt)" = 1 \
	  && grep -q 'suspect: g_d2 (OR2x2_ASAP7_75t_R)' $(EQUIV_DIR)/small_proof/run.log \
	  && echo "equivalence rule rejects tests/cases/equiv_bad_netlist.v as it must" \
	  || { echo "equiv-test: eqcheck exit $$(cat $(EQUIV_DIR)/small_proof/exit.txt) on a bad netlist"; exit 1; }

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: equiv equiv-synth equiv-layout equiv-place equiv-test equiv-inputs-always

equiv-inputs-always:

equiv-synth: $(EQUIV_DIR)/synth_proof/passed
equiv-layout: $(EQUIV_DIR)/layout_proof/passed
equiv-place: $(EQUIV_DIR)/place_proof/passed
equiv: equiv-test equiv-synth equiv-place
