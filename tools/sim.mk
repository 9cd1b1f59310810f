# ----------------------------------------------------------------------
# sim.mk : scan shift, four-state, assertion and reset runs on poppy
# ----------------------------------------------------------------------

SCAN_DIR    ?= $(BUILD)/scan_shift
SCAN_CUT    ?= 5
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS := tb/models/asr_sram_fault_pkg.sv tb/models/fakeram_256x128.sv \
               tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv
SCAN_SIM    := $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
               --top scan_shift_tb

.PHONY: scan-shift scan-shift-cut scan-shift-routed scan-shift-routed-bad scan-shift-cut-routed \
        scan-shift-cut-routed-bad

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

# The routed netlist follows the tree order of the clock-tree stage.
$(SCAN_DIR)/plusargs_tree.txt: $(BUILD)/cts.odb scripts/scan_shift.py
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py plusargs --chains $(BUILD)/scan_chains_tree.txt --out $@

$(SCAN_DIR)/seim_asr_routed_cut.v: $(SCAN_DIR)/seim_asr_routed.v $(SCAN_DIR)/plusargs_tree.txt
	$(PYTHON) scripts/scan_shift.py cut --netlist $< --chains $(BUILD)/scan_chains_tree.txt \
	  --chain $(SCAN_CUT) --out $@

# Inputs of the failure tests, from the tree order and the cases of
# scan-chains-routed-bad
$(SCAN_DIR)/plusargs_moved.txt: $(SCAN_BAD_DIR)/moved.txt
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py plusargs --chains $< --out $@

$(SCAN_DIR)/seim_asr_routed_cut_swapped.v: $(SCAN_DIR)/seim_asr_routed.v $(SCAN_BAD_DIR)/swapped.txt
	$(PYTHON) scripts/scan_shift.py cut --netlist $< --chains $(SCAN_BAD_DIR)/swapped.txt \
	  --chain $(SCAN_CUT) --out $@

SCAN_INPUTS := $(SCAN_DIR)/cells/cells.f tests/scan_shift_tb.sv

# $(call scan_shift,NETLIST,NAME,PLUSARGS) shifts through every chain of
# NETLIST with the lengths of PLUSARGS and keeps the log and time under NAME.
define scan_shift
	$(TIMER) -o $(SCAN_DIR)/$(2).time $(SCAN_SIM) -f $(SCAN_DIR)/cells/cells.f $(SRAM_MODELS) $(1) \
	  tests/scan_shift_tb.sv $$(cat $(3)) > $(SCAN_DIR)/$(2).log 2>&1
endef

# $(call cut_alone,NAME) holds when the run NAME exited 1 with chain
# SCAN_CUT broken and no other.
define cut_alone
test $$status -eq 1 \
  && grep -q '^scan shift: chain *$(SCAN_CUT) .*FAIL$$' $(SCAN_DIR)/$(1).log \
  && grep -q 'scan shift: 1 of 17 chains broken' $(SCAN_DIR)/$(1).log
endef

# ----------------------------------------------------------------------
# Shift runs
# ----------------------------------------------------------------------

scan-shift: $(SCAN_DIR)/seim_asr_placed.v $(SCAN_DIR)/plusargs.txt $(SCAN_INPUTS)
	@echo "== scan_shift"
	@$(call scan_shift,$<,scan_shift,$(SCAN_DIR)/plusargs.txt) || { tail -n 30 $(SCAN_DIR)/scan_shift.log; exit 1; }
	@cat $(SCAN_DIR)/scan_shift.time
	@grep '^scan shift:' $(SCAN_DIR)/scan_shift.log

scan-shift-routed: $(SCAN_DIR)/seim_asr_routed.v $(SCAN_DIR)/plusargs_tree.txt $(SCAN_INPUTS)
	@echo "== scan_shift_routed"
	@$(call scan_shift,$<,scan_shift_routed,$(SCAN_DIR)/plusargs_tree.txt) \
	  || { tail -n 30 $(SCAN_DIR)/scan_shift_routed.log; exit 1; }
	@cat $(SCAN_DIR)/scan_shift_routed.time
	@grep '^scan shift:' $(SCAN_DIR)/scan_shift_routed.log

# The run on the cut netlist must exit 1 and fail the cut chain alone.
scan-shift-cut: $(SCAN_DIR)/seim_asr_cut.v $(SCAN_DIR)/plusargs.txt $(SCAN_INPUTS)
	@echo "== scan_shift_cut"
	@status=0; $(call scan_shift,$<,scan_shift_cut,$(SCAN_DIR)/plusargs.txt) || status=$$?; \
	grep '^scan shift: chain .*FAIL' $(SCAN_DIR)/scan_shift_cut.log; \
	$(call cut_alone,scan_shift_cut) \
	  && echo "scan shift fails chain $(SCAN_CUT) alone on the cut netlist, as it must"

scan-shift-cut-routed: $(SCAN_DIR)/seim_asr_routed_cut.v $(SCAN_DIR)/plusargs_tree.txt $(SCAN_INPUTS)
	@echo "== scan_shift_cut_routed"
	@status=0; $(call scan_shift,$<,scan_shift_cut_routed,$(SCAN_DIR)/plusargs_tree.txt) || status=$$?; \
	grep '^scan shift: chain .*FAIL' $(SCAN_DIR)/scan_shift_cut_routed.log; \
	$(call cut_alone,scan_shift_cut_routed) \
	  && echo "scan shift fails chain $(SCAN_CUT) alone on the cut routed netlist, as it must"

# Lengths one flop off in chains 3 and 4 must fail both.
scan-shift-routed-bad: $(SCAN_DIR)/seim_asr_routed.v $(SCAN_DIR)/plusargs_moved.txt $(SCAN_INPUTS)
	@echo "== scan_shift_routed_bad"
	@status=0; $(call scan_shift,$<,scan_shift_routed_bad,$(SCAN_DIR)/plusargs_moved.txt) || status=$$?; \
	grep '^scan shift: chain .*FAIL' $(SCAN_DIR)/scan_shift_routed_bad.log; \
	test $$status -eq 1 \
	  && grep -q '^scan shift: chain  3 .*FAIL$$' $(SCAN_DIR)/scan_shift_routed_bad.log \
	  && grep -q '^scan shift: chain  4 .*FAIL$$' $(SCAN_DIR)/scan_shift_routed_bad.log \
	  && echo "scan shift rejects the lengths of tests/cases/scan_order_moved.txt as it must"

# A cut taken from an order with flops swapped across chains lands in
# chain 16, which the cut test must not pass.
scan-shift-cut-routed-bad: $(SCAN_DIR)/seim_asr_routed_cut_swapped.v $(SCAN_DIR)/plusargs_tree.txt $(SCAN_INPUTS)
	@echo "== scan_shift_cut_routed_bad"
	@status=0; $(call scan_shift,$<,scan_shift_cut_routed_bad,$(SCAN_DIR)/plusargs_tree.txt) || status=$$?; \
	grep '^scan shift: chain .*FAIL' $(SCAN_DIR)/scan_shift_cut_routed_bad.log; \
	! { $(call cut_alone,scan_shift_cut_routed_bad); } \
	  && grep -q '^scan shift: chain 16 .*FAIL$$' $(SCAN_DIR)/scan_shift_cut_routed_bad.log \
	  && echo "cut test rejects the cut of tests/cases/scan_order_swapped.txt as it must"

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

# ----------------------------------------------------------------------
# Testbench with the RTL assertions
# ----------------------------------------------------------------------

BENCH_ASSERT_DIR   ?= build/bench_assert
BENCH_ASSERT_RUNS  := $(BENCH_ASSERT_DIR)/runs.txt
BENCH_ASSERT_CELLS := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_ASSERT_JOBS  ?= 4
BENCH_ASSERT_LIMIT ?= 60
BENCH_ASSERT_WALL  ?= 900
BENCH_FILES        := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_ASSERT_SIM   := $(SIM) batch --plain -j $(BENCH_ASSERT_JOBS) --build-threads $(BENCH_ASSERT_JOBS) \
                      --timeout $(BENCH_ASSERT_LIMIT) --compile-timeout 120 \
                      -nospecify --threads 1 --timescale 1ns/1ps --top asr_tb

.PHONY: bench-assert bench-assert-bad

# One line a run, with the first clock's period added last as sign-off does
$(BENCH_ASSERT_RUNS): $(DESIGN_FILE)
	@mkdir -p $(@D)
	$(PYTHON) -c "import json; d = json.load(open('$(DESIGN_FILE)')); period = d['clocks'][0]['period_ns']; \
	  print('\n'.join('%s +period_ns=%s' % (run, period) for run in d['bench']['plusargs']))" > $@
	@test -s $@ || { rm -f $@; echo "no bench runs in design.json"; exit 1; }

# The compile threads of a batch can overlap its first runs, so the batch
# is pinned to BENCH_ASSERT_JOBS processors to stay within that many.
BENCH_ASSERT_CPUS ?= $(shell $(PYTHON) -c "import os; \
  print(','.join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[-$(BENCH_ASSERT_JOBS):]))")

# $(call bench_assert_batch,RTL,RUNS,OUT) compiles the bench on RTL once and
# runs every line of RUNS.
define bench_assert_batch
	rm -rf $(3); $(TIMER) -o $(3).time timeout $(BENCH_ASSERT_WALL) taskset -c $(BENCH_ASSERT_CPUS) \
	  $(BENCH_ASSERT_SIM) --lanes $(2) --out $(3) \
	  $(BENCH_ASSERT_CELLS) $(SRAM_MODELS) $(1) $(BENCH_FILES) > $(3).log 2>&1
endef

# $(call bench_assert_check,RUNS,OUT) prints a line a run and keeps its log
# as OUT/logs/NAME.log. A run passes when it exited 0 with BENCH PASS last
# and no failed assertion. A run with no record fails.
define bench_assert_check
	( failed=0; row=0; mkdir -p $(2)/logs; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/ *+period_ns=[^ ]*//; s/^+//; s/ +/,/g'); \
	  log="$(2)/logs/$$name.log"; \
	  cat $(2)/rows/$$row/stdout $(2)/rows/$$row/stderr > "$$log" 2> /dev/null; \
	  record=$$(sed -n "s/^$$row V //p" $(2)/records.txt 2> /dev/null); \
	  asserts=$$(grep -c 'assertion failed' "$$log"); \
	  first=$$(grep -A1 'assertion failed' "$$log" \
	    | sed -n '2s/.*Time: *\([0-9]*\) *Scope: *\([^ ]*\).*/\2 at \1 ps/p'); \
	  why=""; \
	  test "$$record" = "EXIT status=0" || why="$$why, $${record:-no record}"; \
	  test "$$asserts" -eq 0 || why="$$why, $$asserts assertions failed, first $$first"; \
	  ! grep -q 'BENCH FAIL' "$$log" || why="$$why, BENCH FAIL"; \
	  test "$$(tail -n 1 $(2)/rows/$$row/stdout 2> /dev/null)" = "BENCH PASS" || why="$$why, no BENCH PASS"; \
	  if [ -z "$$why" ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-22s %s%s\n' "$$name" "$$verdict" "$${why:+ ($${why#, })}"; \
	  row=$$((row + 1)); \
	done < $(1); \
	echo "bench assert: $$failed of $$row runs failed"; \
	test $$row -gt 0 && test $$failed -eq 0 )
endef

bench-assert: $(BENCH_ASSERT_RUNS)
	@test -f $(BENCH_ASSERT_CELLS) || { echo "no clock gate model $(BENCH_ASSERT_CELLS)"; exit 1; }
	@echo "== bench_assert"
	@status=0; $(call bench_assert_batch,$(RTL_FILES),$(BENCH_ASSERT_RUNS),$(BENCH_ASSERT_DIR)/rtl) || status=$$?; \
	checked=0; $(call bench_assert_check,$(BENCH_ASSERT_RUNS),$(BENCH_ASSERT_DIR)/rtl) || checked=$$?; \
	cat $(BENCH_ASSERT_DIR)/rtl.time; \
	test $$status -eq 0 || { tail -n 5 $(BENCH_ASSERT_DIR)/rtl.log; echo "bench assert: batch exited $$status"; }; \
	test $$status -eq 0 && test $$checked -eq 0

# The copy of the tracker replays into a lane without asking for a free
# slot, which replay_only_with_slot in the lane must catch.
BENCH_BAD      := $(BENCH_ASSERT_DIR)/planted/asr_tracker.sv
BENCH_BAD_RUN  := +test=random +seed=2
BENCH_BAD_RUNS := $(BENCH_ASSERT_DIR)/bad_runs.txt

$(BENCH_BAD): rtl/asr_tracker.sv
	@mkdir -p $(@D)
	sed 's/pick_valid && slot_free\[l\] && /pick_valid \&\& /' $< > $@
	@! cmp -s $< $@ || { rm -f $@; echo "no slot check removed from $<"; exit 1; }

bench-assert-bad: $(BENCH_BAD) $(BENCH_ASSERT_RUNS)
	@test -f $(BENCH_ASSERT_CELLS) || { echo "no clock gate model $(BENCH_ASSERT_CELLS)"; exit 1; }
	@echo "== bench_assert_bad"
	@grep -e '^$(BENCH_BAD_RUN) ' $(BENCH_ASSERT_RUNS) > $(BENCH_BAD_RUNS) \
	  || { echo "no run '$(BENCH_BAD_RUN)' in design.json"; exit 1; }
	@status=0; \
	$(call bench_assert_batch,$(patsubst rtl/asr_tracker.sv,$(BENCH_BAD),$(RTL_FILES)),$(BENCH_BAD_RUNS),$(BENCH_ASSERT_DIR)/bad) \
	  || status=$$?; \
	checked=0; $(call bench_assert_check,$(BENCH_BAD_RUNS),$(BENCH_ASSERT_DIR)/bad) || checked=$$?; \
	test $$status -eq 1 && test $$checked -ne 0 \
	  && grep -A1 'assertion failed' $(BENCH_ASSERT_DIR)/bad/logs/*.log \
	     | grep -q 'Scope: .*\.replay_only_with_slot$$' \
	  && echo "bench assert fails on replay_only_with_slot with the tracker's slot check removed, as it must"

# ----------------------------------------------------------------------
# Command FIFO after a short core reset
# ----------------------------------------------------------------------

CDC_RESET_DIR ?= $(GRADE_BUILD)/cdc_reset
CDC_RESET_SIM := $(SIM) sim -nospecify --threads 1 --timescale 1ns/1ps --top asr_cdc_reset_tb

.PHONY: cdc-reset-test

# The unit bench sweeps clock offsets and reset phases at several reset
# skews and passes when its last line is BENCH PASS.
cdc-reset-test: tb/asr_cdc_reset_tb.sv
	@test -f $(BENCH_ASSERT_CELLS) || { echo "no clock gate model $(BENCH_ASSERT_CELLS)"; exit 1; }
	@mkdir -p $(CDC_RESET_DIR)
	@echo "== cdc_reset"
	@status=0; $(TIMER) -o $(CDC_RESET_DIR)/cdc_reset.time $(CDC_RESET_SIM) $(BENCH_ASSERT_CELLS) $(SRAM_MODELS) \
	  $(RTL_FILES) tb/asr_cdc_reset_tb.sv > $(CDC_RESET_DIR)/cdc_reset.log 2>&1 || status=$$?; \
	grep -e '^cdc reset:' -e '^BENCH FAIL ' $(CDC_RESET_DIR)/cdc_reset.log; \
	cat $(CDC_RESET_DIR)/cdc_reset.time; \
	test $$status -eq 0 && test "$$(tail -n 1 $(CDC_RESET_DIR)/cdc_reset.log)" = "BENCH PASS"

# ----------------------------------------------------------------------
# Tracker at 112 entries
# ----------------------------------------------------------------------

TRACKER_DEPTH       := 112
TRACKER_DEPTH_DIR   ?= $(GRADE_BUILD)/tracker_depth
TRACKER_DEPTH_TESTS := tracker_depth deep_workload
TRACKER_DEPTH_LIMIT ?= 300
TRACKER_DEPTH_SIM   := $(SIM) sim -nospecify --threads 1 --build-threads $(BENCH_ASSERT_JOBS) \
                       --timescale 1ns/1ps --top asr_tb_deep -G TRACKER_ENTRIES=$(TRACKER_DEPTH)

.PHONY: tracker-depth-test

# The simulator's -G reaches only parameters of the top, so the wrapper top
# passes the depth on to the design by a defparam. The bench is told the
# same depth by +tracker_entries. A run passes when it exits 0 with BENCH
# PASS last and no failed assertion.
tracker-depth-test: tb/asr_tb_deep.sv
	@test -f $(BENCH_ASSERT_CELLS) || { echo "no clock gate model $(BENCH_ASSERT_CELLS)"; exit 1; }
	@mkdir -p $(TRACKER_DEPTH_DIR)
	@echo "== tracker_depth"
	@period=$$($(PYTHON) -c "import json; print(json.load(open('$(DESIGN_FILE)'))['clocks'][0]['period_ns'])"); \
	failed=0; \
	for test in $(TRACKER_DEPTH_TESTS); do \
	  log=$(TRACKER_DEPTH_DIR)/$$test.log; \
	  status=0; $(TIMER) -o $(TRACKER_DEPTH_DIR)/$$test.time timeout $(TRACKER_DEPTH_LIMIT) \
	    taskset -c $(BENCH_ASSERT_CPUS) $(TRACKER_DEPTH_SIM) $(BENCH_ASSERT_CELLS) $(SRAM_MODELS) \
	    $(RTL_FILES) $(BENCH_FILES) tb/asr_tb_deep.sv \
	    +test=$$test +tracker_entries=$(TRACKER_DEPTH) +period_ns=$$period > $$log 2>&1 || status=$$?; \
	  why=$$(sed -n 's/.*BENCH FAIL //p' $$log | head -n 1); \
	  asserts=$$(grep -c 'assertion failed' $$log); \
	  test $$asserts -eq 0 || why="$$asserts assertions failed$${why:+, $$why}"; \
	  test $$status -eq 0 || why="$${why:-exit status $$status}"; \
	  test "$$(tail -n 1 $$log)" = "BENCH PASS" || why="$${why:-no BENCH PASS}"; \
	  seconds=$$(cut -d ' ' -f 1 $(TRACKER_DEPTH_DIR)/$$test.time | tail -n 1); \
	  if [ -z "$$why" ]; then \
	    printf '%-14s PASS in %s s: %s\n' $$test "$$seconds" \
	      "$$(grep -m 1 -e 'tracker depth:' -e '^FIGURE deep_' $$log | sed 's/^\[[0-9]*\] //')"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-14s FAIL in %s s: %s\n' $$test "$$seconds" "$$why"; \
	  fi; \
	done; \
	test $$failed -eq 0
