# ----------------------------------------------------------------------
# eco.mk : metal-only ECO stage on laypnr
# ----------------------------------------------------------------------

ECO_START         ?= build/layout
ECO_CHANGES       ?=
ECO_OUT           ?= $(GRADE_BUILD)/eco/$(basename $(notdir $(ECO_CHANGES)))
ECO_GRADE_FILE    ?= $(ECO_START)/grade.txt
ECO_SPARES        ?= $(ECO_START)/spares.txt
ECO_FROZEN_LAYERS ?= M8 M9 V7 V8
ECO_HOLD_ROUNDS   ?= 2
ECO_ROUTE         ?= best
ECO_SIGNAL_LAYERS ?= M2-M7
ECO_HOLD_LIMIT    ?=
ECO_LAYOUT        := $(ECO_OUT)/layout
ECO_TIMING_DIR    ?= $(ECO_LAYOUT)/timing
ECO_DESIGN_FILE   ?=

ECO_KIT  := $(FLOW_HOME)/platforms/asap7
ECO_LEFS := $(ECO_KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(ECO_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(ECO_KIT)/lef/$(macro).lef)

ECO_GUARD  = $(PYTHON) scripts/eco_changes.py
ECO_REPORT = $(PYTHON) scripts/eco_report.py
ECO_SPLICE = $(PYTHON) scripts/eco_splice.py

# $(call eco_session,LOG,SCRIPT) runs flow/SCRIPT.tcl inside the stage's
# shell loop, which exits on a failure.
eco_session = $(TIMER) -o $(ECO_LAYOUT)/logs/$(1).time \
  $(PNR) -threads $(THREADS) -exit -log $(ECO_LAYOUT)/logs/$(1).log flow/$(2).tcl > /dev/null \
  || { tail -n 20 $(ECO_LAYOUT)/logs/$(1).log; exit 1; }

.PHONY: eco-stage eco-timing eco-stage-test eco-guard-test eco-hold-test eco-grade-test eco-test-start

# ----------------------------------------------------------------------
# Timing tables
# ----------------------------------------------------------------------

# One session for each mode at each corner, as sign-off times them, each
# on one thread so that a share of THREADS runs side by side. The periods
# are those of the start's grade, from the copy of its grade file, unless
# ECO_DESIGN_FILE names another design file.
ECO_TABLES := $(foreach stage,before after,$(foreach mode,func shift,$(foreach corner,ss tt ff, \
                $(ECO_TIMING_DIR)/$(stage)_$(mode)_$(corner).txt)))

$(ECO_TIMING_DIR)/%.txt:
	@mkdir -p $(@D)
	@set -- $(subst _, ,$*); \
	if [ $$1 = before ]; then database=$(ECO_LAYOUT)/start.odb; parasitics=$(ECO_LAYOUT)/start.spef; \
	else database=$(ECO_LAYOUT)/final.odb; parasitics=$(ECO_LAYOUT)/final.spef; fi; \
	design=$(or $(ECO_DESIGN_FILE),$$(sed -n 's/^design_file  *//p' $(ECO_LAYOUT)/grade.txt)); \
	test -f "$$design" || { echo "no design file for the timing of $* ($$design)"; exit 1; }; \
	log=$(ECO_LAYOUT)/logs/$(notdir $(ECO_TIMING_DIR))_$*.log; \
	DESIGN_FILE=$$design ECO_DB=$$database ECO_SPEF=$$parasitics MODE=$$2 CORNER=$$3 \
	  ECO_TOUCHED=$(ECO_LAYOUT)/touched.txt ECO_TIMING=$@.tmp \
	  $(PNR) -threads 1 -exit -log $$log flow/metal_eco_timing.tcl > /dev/null || { tail -n 5 $$log; exit 1; }
	@mv $@.tmp $@

eco-timing: $(ECO_TABLES)

# ----------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------

# The change list is checked, applied to the start, routed and timed. A
# touched end that then misses hold gets the nearest unused spare delay
# cell or buffer, and the stage starts again from the start with the
# longer list, for at most ECO_HOLD_ROUNDS rounds. The report fails on
# changed base layers, pins or frozen layers, on router violations and on
# any setup or hold that the change broke.
#
# The router moves untouched neighbours in its incremental mode, so
# ECO_ROUTE=best also routes with every other net held and keeps the
# route that changes the fewest layers (held or incremental pick one).
eco-stage:
	$(if $(ECO_CHANGES),,$(error ECO_CHANGES names no change list))
	$(if $(wildcard $(ECO_START)/final.odb),,$(error no $(ECO_START)/final.odb))
	@start=$$(readlink -f $(ECO_START)); out=$$(readlink -m $(ECO_OUT)); \
	case "$$out/" in "$$start/"*) echo "ECO_OUT $(ECO_OUT) lies inside ECO_START"; exit 1;; esac; \
	case "$$start/" in "$$out/"*) echo "ECO_START $(ECO_START) lies inside ECO_OUT"; exit 1;; esac
	@test $(ECO_ROUTE) = best || test $(ECO_ROUTE) = held || test $(ECO_ROUTE) = incremental \
	  || { echo "ECO_ROUTE must be best, held or incremental, not $(ECO_ROUTE)"; exit 1; }
	@$(ECO_REPORT) grade --file $(ECO_GRADE_FILE) --grade $(GRADE)
	@rm -rf $(ECO_LAYOUT)
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/timing
	@cp $(ECO_GRADE_FILE) $(ECO_LAYOUT)/grade.txt
	@date +%s > $(ECO_LAYOUT)/logs/started.txt
	@cp $(ECO_CHANGES) $(ECO_LAYOUT)/changes.txt
	@spares=$$(test -f $(ECO_SPARES) && echo "--spares $(ECO_SPARES)"); \
	buffers=0; list=$(ECO_CHANGES); \
	for round in $$(seq 0 $(ECO_HOLD_ROUNDS)); do \
	  echo "== guard, round $$round"; \
	  $(ECO_GUARD) check $$list --layout $(ECO_START)/final.def $$spares \
	    $(addprefix --lef ,$(ECO_LEFS)) --approved $(CELLS_DIR)/approved_cells.txt \
	    --barred $(CELLS_DIR)/flow_barred_cells.txt --tcl $(ECO_LAYOUT)/changes.tcl \
	    --touched $(ECO_LAYOUT)/touched.txt || exit 1; \
	  if [ $$round -eq 0 ]; then \
	    echo "== start"; \
	    ECO_LAYOUT=$(ECO_LAYOUT) ECO_DEF=$(ECO_START)/final.def ECO_NAME=start \
	      $(call eco_session,metal_eco_import_start,metal_eco_import); \
	  fi; \
	  routes=$$(test $(ECO_ROUTE) = best && echo "incremental held" || echo $(ECO_ROUTE)); \
	  for route in $$routes; do \
	    echo "== metal_eco $$route, round $$round"; \
	    ECO_START=$(ECO_START) ECO_LAYOUT=$(ECO_LAYOUT) ECO_TCL=$(ECO_LAYOUT)/changes.tcl ECO_ROUTE=$$route \
	      $(call eco_session,metal_eco_$${route}_$$round,metal_eco); \
	    grep -E "^metal ECO:|router violations left" $(ECO_LAYOUT)/logs/metal_eco_$${route}_$$round.log; \
	    if [ $$route = held ] && [ ! -s $(ECO_LAYOUT)/touched.txt ]; then \
	      mv $(ECO_LAYOUT)/patched.def $(ECO_LAYOUT)/held.def; : > $(ECO_LAYOUT)/eco_drc_held.rpt; \
	    elif [ $$route = held ]; then \
	      $(ECO_SPLICE) hold --layout $(ECO_LAYOUT)/patched.def --touched $(ECO_LAYOUT)/touched.txt \
	        --tech-lef $(ECO_KIT)/lef/asap7_tech_1x_201209.lef --out $(ECO_LAYOUT)/scratch.def || exit 1; \
	      ECO_LAYOUT=$(ECO_LAYOUT) ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) \
	        $(call eco_session,metal_eco_held_$$round,metal_eco_held); \
	      grep -E "router violations left" $(ECO_LAYOUT)/logs/metal_eco_held_$$round.log; \
	      $(ECO_SPLICE) splice --layout $(ECO_LAYOUT)/patched.def --routed $(ECO_LAYOUT)/scratch_routed.def \
	        --touched $(ECO_LAYOUT)/touched.txt --out $(ECO_LAYOUT)/held.def || exit 1; \
	      rm -f $(ECO_LAYOUT)/scratch.def $(ECO_LAYOUT)/scratch_routed.def $(ECO_LAYOUT)/patched.def; \
	    fi; \
	  done; \
	  if [ $(ECO_ROUTE) = best ]; then \
	    $(ECO_REPORT) choose --start $(ECO_START)/final.def --touched $(ECO_LAYOUT)/touched.txt \
	      $(addprefix --lef ,$(ECO_LEFS)) --candidate incremental=$(ECO_LAYOUT)/incremental.def \
	      --candidate held=$(ECO_LAYOUT)/held.def --out $(ECO_LAYOUT)/route.txt || exit 1; \
	  else \
	    echo $(ECO_ROUTE) > $(ECO_LAYOUT)/route.txt; \
	  fi; \
	  route=$$(head -n 1 $(ECO_LAYOUT)/route.txt); \
	  mv $(ECO_LAYOUT)/$$route.def $(ECO_LAYOUT)/final.def; \
	  cp $(ECO_LAYOUT)/eco_drc_$$route.rpt $(ECO_LAYOUT)/eco_drc.rpt; \
	  rm -f $(ECO_LAYOUT)/incremental.def $(ECO_LAYOUT)/held.def; \
	  ECO_LAYOUT=$(ECO_LAYOUT) ECO_DEF=$(ECO_LAYOUT)/final.def ECO_NAME=final \
	    $(call eco_session,metal_eco_import_$$round,metal_eco_import); \
	  echo "== timing, round $$round"; \
	  rm -f $(ECO_LAYOUT)/timing/*.txt; \
	  $(MAKE) --no-print-directory -j $(THREADS) eco-timing ECO_START=$(ECO_START) ECO_OUT=$(ECO_OUT) \
	    ECO_TIMING_DIR=$(ECO_LAYOUT)/timing ECO_DESIGN_FILE= || exit 1; \
	  $(ECO_REPORT) ends --timing $(ECO_LAYOUT)/timing $(addprefix --limit ,$(ECO_HOLD_LIMIT)) --out $(ECO_LAYOUT)/hold_ends.txt || exit 1; \
	  if ! grep -qv '^#' $(ECO_LAYOUT)/hold_ends.txt || [ $$round -eq $(ECO_HOLD_ROUNDS) ]; then break; fi; \
	  test -n "$$spares" || { echo "no spare list for hold buffers"; break; }; \
	  $(ECO_GUARD) hold --changes $(ECO_LAYOUT)/changes.txt $$spares --ends $(ECO_LAYOUT)/hold_ends.txt \
	    $(addprefix --lef ,$(ECO_LEFS)) --function delay --function buf --first $$((buffers + 1)) \
	    --out $(ECO_LAYOUT)/changes_next.txt || break; \
	  buffers=$$(grep -c '^# hold at' $(ECO_LAYOUT)/changes_next.txt); \
	  mv $(ECO_LAYOUT)/changes_next.txt $(ECO_LAYOUT)/changes.txt; \
	  list=$(ECO_LAYOUT)/changes.txt; \
	done; \
	echo $$buffers > $(ECO_LAYOUT)/hold_buffers.txt
	@echo "== gds"
	@$(TIMER) -o $(ECO_LAYOUT)/logs/gds.time $(GDS_PYTHON) scripts/stream_gds.py \
	  --def $(ECO_LAYOUT)/final.def --tech $(KIT)/KLayout/asap7.lyt --top seim_asr \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(VT_NAMES),--lef $(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach m,$(MACRO_NAMES),--lef $(KIT)/lef/$(m).lef --black-box $(m)) \
	  $(foreach vt,$(VT_NAMES),--gds $(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --out $(ECO_LAYOUT)/seim_asr.gds > $(ECO_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -n 5 $(ECO_LAYOUT)/logs/gds.log; rm -f $(ECO_LAYOUT)/seim_asr.gds; exit 1; }
	@echo "== report"
	@$(ECO_REPORT) report --start $(ECO_START)/final.def --final $(ECO_LAYOUT)/final.def \
	  --changes $(ECO_LAYOUT)/changes.txt $$(test -f $(ECO_SPARES) && echo "--spares $(ECO_SPARES)") \
	  --touched $(ECO_LAYOUT)/touched.txt --timing $(ECO_LAYOUT)/timing $(addprefix --lef ,$(ECO_LEFS)) \
	  --frozen $(ECO_FROZEN_LAYERS) --route $(ECO_LAYOUT)/route.txt $(addprefix --limit ,$(ECO_HOLD_LIMIT)) \
	  --violations $$(cat $(ECO_LAYOUT)/eco_drc.rpt 2>/dev/null | grep -c '^violation type') \
	  --hold-buffers $$(cat $(ECO_LAYOUT)/hold_buffers.txt) \
	  --wall $$(( $$(date +%s) - $$(cat $(ECO_LAYOUT)/logs/started.txt) )) \
	  --out $(ECO_LAYOUT)/eco_report.txt > $(ECO_LAYOUT)/logs/report.log \
	  || { grep '^FAIL' $(ECO_LAYOUT)/eco_report.txt $(ECO_LAYOUT)/logs/report.log; exit 1; }
	@grep -A12 '^Nets' $(ECO_LAYOUT)/eco_report.txt | head -n 8; grep '^result' $(ECO_LAYOUT)/eco_report.txt

# ----------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------

# The tests name spares of the layout with spare cells, whose list must
# stand beside its database. A grade other than 1050 has change lists of
# its own (eco_NAME_GRADE.txt), because its cells stand elsewhere. The bad
# cases name their nets by register pins and serve every grade.
ECO_TEST_START ?= $(BUILD)
ECO_TEST_DIR   ?= $(GRADE_BUILD)/eco/test
ECO_CASE_GRADE := $(if $(filter 1050,$(GRADE)),,_$(GRADE))
ECO_BAD_CASES  := $(sort $(wildcard tests/cases/eco_bad_*.txt))

eco-test-start:
	$(if $(wildcard $(ECO_TEST_START)/spares.txt),,$(error no spare list in $(ECO_TEST_START)))
	@mkdir -p $(ECO_TEST_DIR)

# Each bad case must stop at the guard with exit 1 and a refusal that
# names its line. The spare fixture adds spares of a barred and of an
# unapproved master.
eco-guard-test: eco-test-start
	@for case in $(ECO_BAD_CASES); do \
	  name=$$(basename $$case .txt); status=0; \
	  $(MAKE) --no-print-directory eco-stage ECO_START=$(ECO_TEST_START) ECO_CHANGES=$$case \
	    ECO_OUT=$(ECO_TEST_DIR)/$$name ECO_SPARES=tests/cases/eco_spares_fixture.txt \
	    > $(ECO_TEST_DIR)/$$name.log 2>&1 || status=$$?; \
	  expected=$$(sed -n 's/^# refused: //p' $$case); \
	  if [ $$status -ne 0 ] && grep -q "^REFUSED $$case:[0-9]*: .*$$expected" $(ECO_TEST_DIR)/$$name.log; then \
	    echo "eco guard refuses $$case as it must: $$(grep -m1 '^REFUSED' $(ECO_TEST_DIR)/$$name.log)"; \
	  else \
	    echo "FAIL eco guard took $$case (exit $$status)"; exit 1; \
	  fi; \
	done

# The empty list must leave the layout as it was, and the one-gate list
# must pass. The report of the one-gate run must then fail when its
# changed layers are declared frozen. The guard and hold tests follow.
eco-stage-test: eco-test-start
	$(MAKE) --no-print-directory eco-stage ECO_START=$(ECO_TEST_START) ECO_CHANGES=tests/cases/eco_empty$(ECO_CASE_GRADE).txt \
	  ECO_OUT=$(ECO_TEST_DIR)/empty
	@grep -q '^  rerouted  *0$$' $(ECO_TEST_DIR)/empty/layout/eco_report.txt \
	  && grep -q '^  none$$' $(ECO_TEST_DIR)/empty/layout/eco_report.txt \
	  && cmp -s $(ECO_TEST_START)/final.def $(ECO_TEST_DIR)/empty/layout/final.def \
	  && echo "empty change list leaves the DEF as it was"
	$(MAKE) --no-print-directory eco-stage ECO_START=$(ECO_TEST_START) ECO_CHANGES=tests/cases/eco_one_gate$(ECO_CASE_GRADE).txt \
	  ECO_OUT=$(ECO_TEST_DIR)/one_gate
	@status=0; $(ECO_REPORT) report --start $(ECO_TEST_START)/final.def \
	  --final $(ECO_TEST_DIR)/one_gate/layout/final.def --changes $(ECO_TEST_DIR)/one_gate/layout/changes.txt \
	  --touched $(ECO_TEST_DIR)/one_gate/layout/touched.txt --timing $(ECO_TEST_DIR)/one_gate/layout/timing \
	  --route $(ECO_TEST_DIR)/one_gate/layout/route.txt \
	  $(addprefix --lef ,$(ECO_LEFS)) --frozen M2 M3 --out $(ECO_TEST_DIR)/one_gate_frozen.txt \
	  > /dev/null || status=$$?; \
	test $$status -eq 1 && grep -q '^FAIL frozen layers changed' $(ECO_TEST_DIR)/one_gate_frozen.txt \
	  && echo "eco report rejects the one-gate change with M2 and M3 frozen as it must"
	$(MAKE) --no-print-directory eco-guard-test ECO_TEST_START=$(ECO_TEST_START)
	$(MAKE) --no-print-directory eco-hold-test ECO_TEST_START=$(ECO_TEST_START)

# A flop fed straight from a neighbour misses a raised hold limit of
# 30 ps, so that the stage must take a spare delay cell or buffer for it
# and route again.
eco-hold-test: eco-test-start
	@status=0; $(MAKE) --no-print-directory eco-stage ECO_START=$(ECO_TEST_START) ECO_CHANGES=tests/cases/eco_hold$(ECO_CASE_GRADE).txt \
	  ECO_OUT=$(ECO_TEST_DIR)/hold ECO_HOLD_LIMIT=30 > $(ECO_TEST_DIR)/hold.log 2>&1 || status=$$?; \
	grep -E '^hold (at|buffer)' $(ECO_TEST_DIR)/hold.log; \
	grep -q '^# hold at' $(ECO_TEST_DIR)/hold/layout/changes.txt \
	  && ls $(ECO_TEST_DIR)/hold/layout/logs/metal_eco_*_1.log > /dev/null \
	  && grep -q '^hold buffers from spares  *[1-9]' $(ECO_TEST_DIR)/hold/layout/eco_report.txt \
	  && test $$status -eq 0 \
	  && echo "eco stage repaired the hold that the change broke with a spare"

# ----------------------------------------------------------------------
# Grade of the start
# ----------------------------------------------------------------------

# On the layout of a grade other than 1050, the stage must refuse the
# start for GRADE=1050 and for a grade file whose design file has changed
# since. The setup case must then pass at the 1.05 GHz periods and fail
# on setup at the grade's own. Its routed result is timed a second time
# with design.json, and only the report of that timing may pass.
ECO_SETUP_DIR := $(ECO_TEST_DIR)/setup/layout

eco-grade-test: eco-test-start
	$(if $(ECO_CASE_GRADE),,$(error eco-grade-test runs on the layout of a grade other than 1050))
	@rm -rf $(ECO_TEST_DIR)/grade_other
	@status=0; $(MAKE) --no-print-directory eco-stage GRADE=1050 ECO_START=$(ECO_TEST_START) \
	  ECO_CHANGES=tests/cases/eco_empty.txt ECO_OUT=$(ECO_TEST_DIR)/grade_other \
	  > $(ECO_TEST_DIR)/grade_other.log 2>&1 || status=$$?; \
	test $$status -ne 0 && grep -q '^REFUSED the start is of grade $(GRADE) ' $(ECO_TEST_DIR)/grade_other.log \
	  && test ! -e $(ECO_TEST_DIR)/grade_other \
	  && echo "eco stage refuses GRADE=1050 on $(ECO_TEST_START) as it must: $$(grep -m1 '^REFUSED' $(ECO_TEST_DIR)/grade_other.log)" \
	  || { echo "FAIL eco stage took $(ECO_TEST_START) for GRADE=1050 (exit $$status)"; exit 1; }
	@status=0; $(MAKE) --no-print-directory eco-stage ECO_START=$(ECO_TEST_START) \
	  ECO_GRADE_FILE=tests/cases/eco_grade_stale.txt ECO_CHANGES=tests/cases/eco_empty$(ECO_CASE_GRADE).txt \
	  ECO_OUT=$(ECO_TEST_DIR)/grade_stale > $(ECO_TEST_DIR)/grade_stale.log 2>&1 || status=$$?; \
	test $$status -ne 0 && grep -q '^REFUSED $(DESIGN_FILE) has changed since the start was built' \
	  $(ECO_TEST_DIR)/grade_stale.log \
	  && echo "eco stage refuses tests/cases/eco_grade_stale.txt as it must: $$(grep -m1 '^REFUSED' $(ECO_TEST_DIR)/grade_stale.log)" \
	  || { echo "FAIL eco stage took tests/cases/eco_grade_stale.txt (exit $$status)"; exit 1; }
	@status=0; $(MAKE) --no-print-directory eco-stage ECO_START=$(ECO_TEST_START) \
	  ECO_CHANGES=tests/cases/eco_setup$(ECO_CASE_GRADE).txt ECO_OUT=$(ECO_TEST_DIR)/setup \
	  > $(ECO_TEST_DIR)/setup.log 2>&1 || status=$$?; \
	grep -h '^FAIL' $(ECO_SETUP_DIR)/eco_report.txt; \
	test $$status -ne 0 && grep -q '^result  *FAIL' $(ECO_SETUP_DIR)/eco_report.txt \
	  && grep -q '^FAIL setup .* at .*/D in func' $(ECO_SETUP_DIR)/eco_report.txt \
	  && ! grep '^FAIL' $(ECO_SETUP_DIR)/eco_report.txt | grep -qv '^FAIL setup' \
	  && echo "eco stage fails the setup case on setup at the periods of $(DESIGN_FILE) as it must" \
	  || { echo "FAIL the setup case did not fail on setup alone (exit $$status)"; exit 1; }
	@$(MAKE) --no-print-directory -j $(THREADS) eco-timing ECO_START=$(ECO_TEST_START) ECO_OUT=$(ECO_TEST_DIR)/setup \
	  ECO_TIMING_DIR=$(ECO_SETUP_DIR)/timing_1050 ECO_DESIGN_FILE=design.json
	@$(ECO_REPORT) report --start $(ECO_TEST_START)/final.def --final $(ECO_SETUP_DIR)/final.def \
	  --changes $(ECO_SETUP_DIR)/changes.txt --spares $(ECO_SPARES) --touched $(ECO_SETUP_DIR)/touched.txt \
	  --timing $(ECO_SETUP_DIR)/timing_1050 --route $(ECO_SETUP_DIR)/route.txt $(addprefix --lef ,$(ECO_LEFS)) \
	  --frozen $(ECO_FROZEN_LAYERS) --violations $$(grep -c '^violation type' $(ECO_SETUP_DIR)/eco_drc.rpt) \
	  --hold-buffers $$(cat $(ECO_SETUP_DIR)/hold_buffers.txt) \
	  --out $(ECO_SETUP_DIR)/eco_report_1050.txt > /dev/null \
	  || { grep '^FAIL' $(ECO_SETUP_DIR)/eco_report_1050.txt; exit 1; }
	@grep -E '^(result|periods in func)' $(ECO_SETUP_DIR)/eco_report.txt $(ECO_SETUP_DIR)/eco_report_1050.txt
	@echo "eco report passes the setup case at the periods of design.json as it must"
