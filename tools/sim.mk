# ----------------------------------------------------------------------
# sim.mk : scan shift and four-state runs on poppy
# ----------------------------------------------------------------------

SCAN_DIR    ?= $(BUILD)/scan_shift
SCAN_CUT    ?= 5
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS := tb/models/asr_sram_fault_pkg.sv tb/models/fakeram_256x128.sv \
               tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv
SCAN_SIM    := $(SIM) sim -nospecify --timescale 1ns/1ps --top scan_shift_tb

.PHONY: scan-shift scan-shift-cut scan-shift-routed

# ----------------------------------------------------------------------
# Netlists, models and chain lengths
# ----------------------------------------------------------------------

$(SCAN_DIR)/seim_asr_placed.v: $(BUILD)/place.odb tests/scan_shift_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	BUILD=$(BUILD) SCAN_NETLIST=$@ $(PNR) -exit -log $(SCAN_DIR)/netlist.log tests/scan_shift_netlist.tcl > /dev/null

# The routed netlist after the ECO, with its clock trees and hold buffers
$(SCAN_DIR)/seim_asr_routed.v: $(BUILD)/eco.odb tests/scan_shift_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	BUILD=$(BUILD) SCAN_STAGE=eco SCAN_NETLIST=$@ $(PNR) -exit -log $(SCAN_DIR)/netlist_routed.log \
	  tests/scan_shift_netlist.tcl > /dev/null

$(SCAN_DIR)/cells/cells.f: scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py models --kit $(CELL_MODELS) --out $(SCAN_DIR)/cells

$(SCAN_DIR)/plusargs.txt: $(BUILD)/stitch.odb scripts/scan_shift.py
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py plusargs --chains $(BUILD)/scan_chains.txt --out $@

$(SCAN_DIR)/seim_asr_cut.v: $(SCAN_DIR)/seim_asr_placed.v $(SCAN_DIR)/plusargs.txt
	$(PYTHON) scripts/scan_shift.py cut --netlist $< --chains $(BUILD)/scan_chains.txt \
	  --chain $(SCAN_CUT) --out $@

SCAN_INPUTS := $(SCAN_DIR)/cells/cells.f $(SCAN_DIR)/plusargs.txt tests/scan_shift_tb.sv

# $(call scan_shift,NETLIST,NAME) shifts through every chain of NETLIST and
# keeps the log and time under NAME.
define scan_shift
	$(TIMER) -o $(SCAN_DIR)/$(2).time $(SCAN_SIM) -f $(SCAN_DIR)/cells/cells.f $(SRAM_MODELS) $(1) \
	  tests/scan_shift_tb.sv $$(cat $(SCAN_DIR)/plusargs.txt) > $(SCAN_DIR)/$(2).log 2>&1
endef

# ----------------------------------------------------------------------
# Shift runs
# ----------------------------------------------------------------------

scan-shift: $(SCAN_DIR)/seim_asr_placed.v $(SCAN_INPUTS)
	@echo "== scan_shift"
	@$(call scan_shift,$<,scan_shift) || { tail -n 30 $(SCAN_DIR)/scan_shift.log; exit 1; }
	@cat $(SCAN_DIR)/scan_shift.time
	@grep '^scan shift:' $(SCAN_DIR)/scan_shift.log

scan-shift-routed: $(SCAN_DIR)/seim_asr_routed.v $(SCAN_INPUTS)
	@echo "== scan_shift_routed"
	@$(call scan_shift,$<,scan_shift_routed) || { tail -n 30 $(SCAN_DIR)/scan_shift_routed.log; exit 1; }
	@cat $(SCAN_DIR)/scan_shift_routed.time
	@grep '^scan shift:' $(SCAN_DIR)/scan_shift_routed.log

# The run on the cut netlist must exit 1 and fail the cut chain alone.
scan-shift-cut: $(SCAN_DIR)/seim_asr_cut.v $(SCAN_INPUTS)
	@echo "== scan_shift_cut"
	@status=0; $(call scan_shift,$<,scan_shift_cut) || status=$$?; \
	grep '^scan shift: chain .*FAIL' $(SCAN_DIR)/scan_shift_cut.log; \
	test $$status -eq 1 \
	  && grep -q '^scan shift: chain *$(SCAN_CUT) .*FAIL$$' $(SCAN_DIR)/scan_shift_cut.log \
	  && grep -q 'scan shift: 1 of 17 chains broken' $(SCAN_DIR)/scan_shift_cut.log \
	  && echo "scan shift fails chain $(SCAN_CUT) alone on the cut netlist, as it must"

# ----------------------------------------------------------------------
# Four-state check of the RTL
# ----------------------------------------------------------------------

X_CHECK_DIR   ?= build/x_check
X_CHECK_CELLS := $(lastword $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v)))
X_CHECK_SIM   := $(SIM) sim -nospecify --threads 1 --timescale 1ns/1ps --top x_check_tb
X_CHECK_BAD   := $(X_CHECK_DIR)/bad/asr_fetch_link.sv

.PHONY: x-check x-check-bad

# $(call x_check,RTL,NAME) runs the check on RTL and keeps the log under NAME.
define x_check
	$(X_CHECK_SIM) $(X_CHECK_CELLS) $(1) $(SRAM_MODELS) tests/x_check_tb.sv \
	  > $(X_CHECK_DIR)/$(2).log 2>&1
endef

x-check: tests/x_check_tb.sv
	@test -n "$(X_CHECK_CELLS)" || { echo "no clock gate model in $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(X_CHECK_DIR)
	@echo "== x_check"
	@$(call x_check,$(RTL_FILES),x_check) || { tail -n 30 $(X_CHECK_DIR)/x_check.log; exit 1; }
	@grep '^x check:' $(X_CHECK_DIR)/x_check.log

# The copy of the fetch link leaves fet_pending without its reset, so
# fet_valid is unknown for one cycle after the reset is released.
$(X_CHECK_BAD): rtl/asr_fetch_link.sv
	@mkdir -p $(@D)
	sed '/if (!reset_n) begin/,/end else begin/{/fet_pending <= 1.b0;/d}' $< > $@
	@! cmp -s $< $@ || { rm -f $@; echo "no reset removed from $<"; exit 1; }

x-check-bad: $(X_CHECK_BAD) tests/x_check_tb.sv
	@test -n "$(X_CHECK_CELLS)" || { echo "no clock gate model in $(CELL_MODELS)"; exit 1; }
	@echo "== x_check_bad"
	@status=0; $(call x_check,$(patsubst rtl/asr_fetch_link.sv,$(X_CHECK_BAD),$(RTL_FILES)),x_check_bad) \
	  || status=$$?; \
	grep '^ERROR: .*x check:' $(X_CHECK_DIR)/x_check_bad.log; \
	test $$status -eq 1 \
	  && grep -q 'x check: cycle [0-9]*: .*fet_valid x' $(X_CHECK_DIR)/x_check_bad.log \
	  && grep -q 'x check: FAIL' $(X_CHECK_DIR)/x_check_bad.log \
	  && echo "x check fails on fet_valid with the fetch link reset removed, as it must"
