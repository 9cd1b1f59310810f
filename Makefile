# ----------------------------------------------------------------------
# Makefile : build, layout and checks of seim_asr
# ----------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8
SIGNOFF ?= signoff

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# GRADE selects the part: 1050 (the default) is the 1.05 GHz part in
# build/, 1200 the 1.2 GHz grade in build/grade_1200/. A grade has its own
# design file, which alone holds its clock periods (the constraints read
# them from it, through DESIGN_FILE), its own sign-off configuration and
# its own committed timing models. The outline, the pins, the LEF and the
# notch pin order are shared.
GRADE ?= 1050
GRADES := 1050 1200
$(if $(filter $(GRADE),$(GRADES)),,$(error GRADE=$(GRADE) is none of $(GRADES)))

ifeq ($(GRADE),1050)
DESIGN_FILE := design.json
CONFIG      := signoff/seim_asr.toml
GRADE_BUILD := build
GRADE_VIEWS := views
LAYOUT_IMAGE := doc/layout_placed.png
ROUTED_IMAGE := doc/layout_routed.png
else
DESIGN_FILE := design_$(GRADE).json
CONFIG      := signoff/seim_asr_$(GRADE).toml
GRADE_BUILD := build/grade_$(GRADE)
GRADE_VIEWS := views/$(GRADE)
LAYOUT_IMAGE := doc/layout_placed_$(GRADE).png
ROUTED_IMAGE := doc/layout_routed_$(GRADE).png
endif
export DESIGN_FILE GRADE

SYNTH_DIR        := $(GRADE_BUILD)/synth
SIGNOFF_OUT      := $(GRADE_BUILD)/signoff
X_CHECK_DIR      := $(GRADE_BUILD)/x_check
EQUIV_DIR        := $(GRADE_BUILD)/equiv
BENCH_ASSERT_DIR := $(GRADE_BUILD)/bench_assert

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ----------------------------------------------------------------------
# Layout settings
# ----------------------------------------------------------------------

NETLIST    := $(SYNTH_DIR)/seim_asr.v
SDC        := constraints/seim_asr_flow.sdc
BUILD      := $(GRADE_BUILD)/layout

# The last netlist of the flow, which the equivalence proof takes: the
# ECO's, or that of the leakage recovery in a faster grade
ifeq ($(GRADE),1050)
FINAL_NETLIST := $(BUILD)/eco.v
else
FINAL_NETLIST := $(BUILD)/leakage.v
endif
EQUIV_PLACED := $(FINAL_NETLIST)

# Rehearsal ECOs and the layout that they start from
ECO_NAMES := tracker bank
ECO_START ?= $(BUILD)

include tools/tools.mk


.PHONY: all ci model refmodel-test lint cell-list-test bench mutants layout checks early gds bumps bumps-check \
        audit-layout audit-route audit-netlists route-check rebuilt-check pin-table-check signoff-run signoff clean

all: layout gds

# Every grade's design file equals design.json but for its clock periods.
# The check must reject tests/cases/design_1200_drift.json, a copy of the
# grade's file with one bench run dropped and cmd_clk renamed.
.PHONY: design-check design-check-bad

design-check:
	@for grade in $(filter-out 1050,$(GRADES)); do \
	  $(PYTHON) scripts/grade_design.py check design.json design_$$grade.json || exit 1; \
	done

design-check-bad:
	@mkdir -p build
	@status=0; $(PYTHON) scripts/grade_design.py check design.json tests/cases/design_1200_drift.json \
	  > build/design_check_bad.txt || status=$$?; \
	cat build/design_check_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL .*bench.plusargs differs' build/design_check_bad.txt \
	  && grep -q '^FAIL .*clocks\[1\].port differs' build/design_check_bad.txt \
	  && echo "design check rejects tests/cases/design_1200_drift.json as it must"

# ----------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

refmodel-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# ----------------------------------------------------------------------
# RTL and testbench
# ----------------------------------------------------------------------

# The clock-gate wrapper instantiates the kit's ICG cell, so lint reads the
# kit's model of the sequential cells.
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module seim_asr scripts/lint.vlt \
	  $(RTL_FILES) $(KIT_SEQ_MODEL) \
	  tb/models/asr_sram_fault_pkg.sv tb/models/fakeram_256x128.sv \
	  tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants

# ----------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------

# The audit must reject a netlist with a banned cell, a cell barred by the
# flow and too many SLVT cells with exit code 1; a crash is no pass.
cell-list-test: cell-lists
	status=0; $(PYTHON) scripts/cell_list.py audit tests/cases/bad_netlist.v \
	  > build/cells/bad_netlist_audit.txt || status=$$?; \
	test $$status -eq 1 \
	  && grep -q AOI211xp5_ASAP7_75t_R build/cells/bad_netlist_audit.txt \
	  && grep -q '^slvt .*FAIL' build/cells/bad_netlist_audit.txt \
	  && grep -q '^flow bar .*FAIL' build/cells/bad_netlist_audit.txt \
	  && echo "cell-list audit rejects tests/cases/bad_netlist.v as it must"

# ----------------------------------------------------------------------
# Layout and its checks
# ----------------------------------------------------------------------

layout: place layout-image

checks: floorplan-check bumps-check audit-layout scan-shift scan-shift-cut

# Every netlist of the flow is held to the approved list and the SLVT cap,
# and holds every spare of the spare list. The clock-tree stage audits its
# own netlist.
audit-layout: $(BUILD)/place.v
	$(PYTHON) scripts/cell_list.py audit $(BUILD)/place.v --top seim_asr --slvt-limit 28 \
	  --spares $(BUILD)/spares.txt --report $(BUILD)/cell_audit.txt

audit-route: $(FINAL_NETLIST)
	$(PYTHON) scripts/cell_list.py audit $(FINAL_NETLIST) --top seim_asr --slvt-limit 28 \
	  --spares $(BUILD)/spares.txt --report $(BUILD)/route_cell_audit.txt

# Router violations and routed slack after the ECO, unless the pending list
# holds them open.
# The check must reject a log with both.
route-check: eco
	$(PYTHON) scripts/check_route.py $(BUILD)/logs/eco.log
	! $(PYTHON) scripts/check_route.py tests/cases/route_log_bad.txt --pending /dev/null > /dev/null \
	  && echo "route check rejects tests/cases/route_log_bad.txt as it must"

# The GDS: the final DEF with the kit's cell layouts, streamed by the
# layout viewer's Python module. The SRAMs have abstracts only and stay
# black boxes.
KIT          := $(FLOW_HOME)/platforms/asap7
GDS_PYTHON   ?= $(or $(PYTHON_EXE),python3)
GDS          := $(BUILD)/seim_asr.gds
MACRO_NAMES  := fakeram_256x128 fakeram_256x64 fakeram7_128x64
VT_NAMES     := R L SL

$(BUILD)/gds.inputs: $(BUILD)/final.odb inputs-always
	@scripts/content_stamp.sh $@ -- $(BUILD)/final.inputs $(BUILD)/final.def scripts/stream_gds.py

$(GDS): $(BUILD)/gds.inputs
	$(TIMER) -o $(BUILD)/logs/gds.time $(GDS_PYTHON) scripts/stream_gds.py \
	  --def $(BUILD)/final.def --tech $(KIT)/KLayout/asap7.lyt --top seim_asr \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(VT_NAMES),--lef $(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach m,$(MACRO_NAMES),--lef $(KIT)/lef/$(m).lef --black-box $(m)) \
	  $(foreach vt,$(VT_NAMES),--gds $(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --out $@ || { rm -f $@; exit 1; }
	@cat $(BUILD)/logs/gds.time

gds: $(GDS)

# Supply bumps, which sign-off takes as the grid's power sources. The
# committed file must equal the one written from the current outline, and
# the comparison must reject a file written at another pitch.
BUMPS_TOML := signoff/seim_asr_bumps.toml

bumps: $(BUILD)/floorplan.odb
	$(PYTHON) scripts/place_bumps.py --outline $(BUILD)/outline.json --out $(BUILD)/bumps --signoff $(BUMPS_TOML)

bumps-check: $(BUILD)/floorplan.odb
	$(PYTHON) scripts/place_bumps.py --outline $(BUILD)/outline.json --out $(BUILD)/bumps \
	  --signoff $(BUILD)/bumps/seim_asr_bumps.toml
	cmp $(BUILD)/bumps/seim_asr_bumps.toml $(BUMPS_TOML) \
	  || { echo "$(BUMPS_TOML) is not the outline's: run make bumps"; exit 1; }
	$(PYTHON) scripts/place_bumps.py --outline $(BUILD)/outline.json --out $(BUILD)/bumps_bad \
	  --pitch 50 --signoff $(BUILD)/bumps_bad/seim_asr_bumps.toml > /dev/null
	! cmp -s $(BUILD)/bumps_bad/seim_asr_bumps.toml $(BUMPS_TOML) \
	  && echo "bump check rejects bumps at another pitch as it must"

early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place.def -j $(THREADS) --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# One step after the other, so that the threads of each stay pinned.
ci:
	$(MAKE) design-check design-check-bad
	$(MAKE) refmodel-test
	$(MAKE) lint
	$(MAKE) cell-list-test
	$(MAKE) mutants
	$(MAKE) x-check x-check-bad
	$(MAKE) bench-assert bench-assert-bad
	$(MAKE) cdc-reset-test
	$(MAKE) tracker-depth-test
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) checks
	$(MAKE) early
	$(MAKE) route-check
	$(MAKE) spares-check spares-check-bad
	$(MAKE) $(BUILD)/grade.txt eco-guard-test eco-stage-test eco-hold-test
	$(MAKE) scan-chains-routed scan-chains-routed-bad
	$(MAKE) scan-shift-routed scan-shift-routed-bad
	$(MAKE) scan-shift-cut-routed scan-shift-cut-routed-bad
	$(MAKE) audit-route
	$(MAKE) clock-table-routed
	$(MAKE) equiv
	$(MAKE) floorplan-check-bad
	$(MAKE) rebuilt-check
	$(MAKE) pin-table-check
	$(MAKE) model-check model-check-bad
	$(MAKE) place early GRADE=1200

# ----------------------------------------------------------------------
# Release run
# ----------------------------------------------------------------------

# Every netlist of the flow against the approved list, the flow's bars and
# the SLVT cap
audit-netlists: $(NETLIST) $(BUILD)/place.v $(BUILD)/cts.v $(BUILD)/eco.v $(filter-out $(BUILD)/eco.v,$(FINAL_NETLIST))
	@rm -f $(BUILD)/release_cell_audit.txt
	$(PYTHON) scripts/cell_list.py audit $^ --top seim_asr --slvt-limit 28 \
	  --report $(BUILD)/release_cell_audit.txt

# The notch pin table of the integration notes against the committed pin
# order and the final layout
pin-table-check: $(BUILD)/final.odb views/notch_pin_order.csv
	$(PYTHON) scripts/pin_order_table.py --order views/notch_pin_order.csv --def $(BUILD)/final.def \
	  --check doc/integration.rst

# The committed views against those just built, by sign-off's own check
rebuilt-check: views
	$(SIGNOFF) run $(CONFIG) --only lock,rebuilt -j $(THREADS) --out $(SIGNOFF_OUT)/rebuilt

SIGNOFF_FLAGS ?= --record
RELEASE_DIR   := $(BUILD)/release
RELEASE_STEPS := design-check signoff-run scan-shift-routed scan-chains-routed spares-check x-check audit-netlists floorplan-check \
                 clock-table-routed bumps-check model-check

signoff-run: gds views
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full

# The whole sign-off and the project's own checks on one build. Each step
# runs even when an earlier one failed, and the summary names them all.
signoff: gds views
	@mkdir -p $(RELEASE_DIR)
	@rm -f $(RELEASE_DIR)/summary.txt
	@status=0; for step in $(RELEASE_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(RELEASE_DIR)/$$step.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf "%-5s %-20s %s\n" $$verdict $$step $(RELEASE_DIR)/$$step.log >> $(RELEASE_DIR)/summary.txt; \
	done; \
	echo "== release run of $$(git rev-parse --short HEAD)"; \
	cat $(RELEASE_DIR)/summary.txt; \
	tail -n 1 $(RELEASE_DIR)/signoff-run.log; \
	exit $$status

# ----------------------------------------------------------------------
# Rehearsal ECOs
# ----------------------------------------------------------------------

# Each rehearsal patches a copy of the RTL, resynthesizes it and takes a
# metal-only ECO on the released layout into build/eco/NAME. They test the
# ECO flow and change no release, so make signoff runs none of them.
ECO_RTL      = $(patsubst rtl/%,build/eco/$*/rtl/%,$(RTL_FILES))

.PHONY: $(foreach name,$(ECO_NAMES),eco-rtl-$(name) eco-synth-$(name) eco-$(name) eco-signoff-$(name))

# The copy's design.json names the patched RTL and keeps the rest.
$(ECO_NAMES:%=eco-rtl-%): eco-rtl-%: eco/%/rtl.patch
	rm -rf build/eco/$*/rtl
	mkdir -p build/eco/$*
	cp -r rtl build/eco/$*/rtl
	patch -p1 --no-backup-if-mismatch -d build/eco/$* < eco/$*/rtl.patch
	$(MAKE) --no-print-directory lint RTL_FILES="$(ECO_RTL)"
	$(PYTHON) -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = [sys.argv[1] + name[3:] for name in design['files']]; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" build/eco/$*/rtl build/eco/$*/design.json

$(ECO_NAMES:%=eco-synth-%): eco-synth-%: eco-rtl-%
	$(MAKE) --no-print-directory build/eco/$*/synth/seim_asr.v SYNTH_DIR=build/eco/$*/synth RTL_FILES="$(ECO_RTL)"

# The stage starts from the final database of ECO_START and writes its
# layout to build/eco/NAME/layout, where the own checks then run.
$(ECO_NAMES:%=eco-%): eco-%: eco-synth-%
	$(MAKE) --no-print-directory eco-stage ECO_START=$(ECO_START) ECO_CHANGES=eco/$*/changes.txt \
	  ECO_OUT=build/eco/$*
	$(MAKE) --no-print-directory eco-checks-$* ECO_START=$(ECO_START)

# Each variant writes its figures into runs/signoff.csv under its own
# name, as the release run does, so that the record check has rows.
ECO_SIGNOFF_FLAGS ?= --record

$(ECO_NAMES:%=eco-signoff-%): eco-signoff-%:
	$(SIGNOFF) run signoff/seim_asr_eco_$*.toml -j $(THREADS) $(ECO_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco-$*

clean:
	rm -rf build/*
