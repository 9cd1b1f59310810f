# ----------------------------------------------------------------------
# views.mk : hard-macro views of the final layout on laypnr
# ----------------------------------------------------------------------

VIEWS        ?= $(BUILD)/views
VIEWS_WORK   ?= $(BUILD)/views-work
VIEWS_SDC    := constraints/seim_asr_views.sdc
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
BUMPS        := signoff/seim_asr_bumps.toml

VIEW_TCL     := flow/settings.tcl flow/views.tcl flow/port_slacks.tcl
MODEL_SDCS   := $(VIEWS_SDC) constraints/clocks_func.sdc constraints/periods.sdc $(DESIGN_FILE) \
                constraints/ports_core.sdc \
                constraints/ports_cmd.sdc constraints/ports_scan.sdc
VIEW_WRITERS := flow/views.tcl flow/port_slacks.tcl scripts/write_abstract_lef.py $(VIEWS_SDC) \
                constraints/periods.sdc tools/views.mk

# The abstract and the notch pin order, which the grades share, are written
# from the layout's pins and outline alone.
PIN_WRITERS  := flow/views.tcl scripts/write_abstract_lef.py

# Committed views name the last commit of the scripts that write them, not
# that of the checkout, because the rebuilt check compares a LEF or a CSV
# line by line and every later commit would change the line. A change of
# the writers must be committed ahead of the views that it writes.
view_commit   = $(or $(shell git log -1 --format=%h -- $(1) 2>/dev/null),none)
view_dirty    = $(if $(shell git status --porcelain -- $(1) 2>/dev/null), with uncommitted changes)
VIEW_COMMIT   = $(call view_commit,$(VIEW_WRITERS))
view_header   = seim_asr $(1), written by $(2) from the final layout, writers at commit \
                $(call view_commit,$(VIEW_WRITERS))$(call view_dirty,$(VIEW_WRITERS))
pin_header    = seim_asr $(1), written by $(2) from the final layout, writers at commit \
                $(call view_commit,$(PIN_WRITERS))$(call view_dirty,$(PIN_WRITERS))

# $(call run_view,STEP,LOG,SETTINGS) runs one step of flow/views.tcl.
define run_view
	@echo "== views $(1)"
	@mkdir -p $(VIEWS) $(VIEWS_WORK)/logs
	@BUILD=$(BUILD) VIEWS=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) VIEWS_STEP=$(1) $(3) \
	  $(TIMER) -o $(VIEWS_WORK)/logs/$(2).time \
	  $(PNR) -threads $(THREADS) -exit -log $(VIEWS_WORK)/logs/$(2).log flow/views.tcl > /dev/null \
	  || { tail -n 20 $(VIEWS_WORK)/logs/$(2).log; rm -f $@; exit 1; }
	@cat $(VIEWS_WORK)/logs/$(2).time
endef

# $(call time_ports,LOG,SETTINGS) writes a port slack table by
# flow/model_timing.tcl.
define time_ports
	@mkdir -p $(VIEWS_WORK)/logs $(dir $@)
	@TABLE=$@ $(2) $(PNR) -threads $(THREADS) -exit -log $(VIEWS_WORK)/logs/$(1).log flow/model_timing.tcl \
	  > /dev/null || { tail -n 20 $(VIEWS_WORK)/logs/$(1).log; rm -f $@; exit 1; }
endef

.PHONY: views views-update model-check model-check-bad floorplan-check-bad

# The stamps are made by pattern rules, and make would delete them as
# intermediate files after each run.
.PRECIOUS: $(VIEWS_WORK)/model_%.inputs $(VIEWS_WORK)/sdc_%.inputs

views: $(VIEWS)/seim_asr.gds $(VIEWS)/seim_asr.lef $(VIEWS)/seim_asr.v $(VIEWS)/notch_pin_order.csv \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/seim_asr_$(corner).lib $(VIEWS)/seim_asr_$(corner).spef) \
       $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/seim_asr_$(mode)_$(corner).sdc))

# ----------------------------------------------------------------------
# Netlist, parasitics and pins
# ----------------------------------------------------------------------

$(VIEWS_WORK)/extract.inputs: $(BUILD)/final.odb inputs-always
	@scripts/content_stamp.sh $@ "tool=$$($(PNR) --version)" \
	  "header=$(call pin_header,notch pins,flow/views.tcl)" \
	  -- $(BUILD)/final.odb $(BUILD)/outline.json $(VIEW_TCL)

$(VIEWS_WORK)/seim_asr.spef: $(VIEWS_WORK)/extract.inputs
	$(call run_view,extract,extract,VIEWS_HEADER="$(call pin_header,notch pins,flow/views.tcl)")

$(VIEWS)/seim_asr.v $(VIEWS)/notch_pin_order.csv $(VIEWS_WORK)/pins.csv: $(VIEWS_WORK)/seim_asr.spef
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# The flow extracts one set of parasitics, which serves every corner.
$(VIEWS)/seim_asr_%.spef: $(VIEWS_WORK)/seim_asr.spef
	@mkdir -p $(VIEWS)
	ln -f $< $@

# ----------------------------------------------------------------------
# Abstract and stream
# ----------------------------------------------------------------------

$(VIEWS)/seim_asr.lef: $(VIEWS_WORK)/pins.csv $(BUILD)/outline.json $(BUMPS) flow/settings.tcl \
                       scripts/write_abstract_lef.py
	$(PYTHON) scripts/write_abstract_lef.py --pins $(VIEWS_WORK)/pins.csv --outline $(BUILD)/outline.json \
	  --bumps $(BUMPS) --header "$(call pin_header,abstract,scripts/write_abstract_lef.py)" --out $@ \
	  || { rm -f $@; exit 1; }

$(VIEWS)/seim_asr.gds: $(BUILD)/seim_asr.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# ----------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------

# Each corner's model is written with that corner's libraries alone,
# because with several loaded the fast view got the slow clock-to-output.
#
# laypnr times inputs that carry one signal as switching together
# (set_joint_inputs, on by default), and its model writer does so on paths
# where its flat timing does not: the models read rsp3_ready's rising hold
# more pessimistic than flat timing (0.96 ps at FF on the grade's layout of
# 0755644). Sign-off's timer counts no such switching, and laypnr's flat hold
# with the setting off lay within 0.15 ps of it at every port of the part at
# TT. The models are therefore written, and the flat block timed for the
# check, with it off.
MODEL_TIMER_SETTINGS := set_joint_inputs 0

$(VIEWS_WORK)/model_%.inputs: $(VIEWS_WORK)/extract.inputs inputs-always
	@scripts/content_stamp.sh $@ "tool=$$($(PNR) --version)" "corner=$*" \
	  "timer settings=$(MODEL_TIMER_SETTINGS)" \
	  "header=$(call view_header,$* timing model,flow/views.tcl)" \
	  -- $(VIEWS_WORK)/extract.inputs $(VIEW_TCL) $(MODEL_SDCS)

$(VIEWS)/seim_asr_%.lib: $(VIEWS_WORK)/model_%.inputs $(VIEWS_WORK)/seim_asr.spef
	$(call run_view,model,model_$*,CORNER=$* VIEWS_SDC=$(VIEWS_SDC) \
	  MODEL_TIMER_SETTINGS="$(MODEL_TIMER_SETTINGS)" \
	  VIEWS_HEADER="$(call view_header,$* timing model,flow/views.tcl)")
	@grep -E "^ports on SRAM paths" $(VIEWS_WORK)/logs/model_$*.log

# ----------------------------------------------------------------------
# Mode SDCs with plain numbers, one for each mode and corner
# ----------------------------------------------------------------------

# The stem is MODE_CORNER, as in func_ff.
sdc_mode   = $(word 1,$(subst _, ,$*))
sdc_corner = $(word 2,$(subst _, ,$*))
sdc_header = $(call view_header,$(sdc_mode) mode SDC at $(sdc_corner),flow/views.tcl)

# Each mode SDC is read on the final database with one corner's libraries
# alone and written out, because the reference register of each port
# budget is chosen at the corner that is loaded. The written SDC must then
# give every port the same slacks in a fresh session at that corner, on
# the netlist and parasitics of the views, without the sign-off procs.
$(VIEWS_WORK)/sdc_%.inputs: $(VIEWS_WORK)/extract.inputs inputs-always
	@scripts/content_stamp.sh $@ "tool=$$($(PNR) --version)" "mode=$(sdc_mode)" "corner=$(sdc_corner)" \
	  "header=$(sdc_header)" \
	  -- $(VIEWS_WORK)/extract.inputs $(VIEW_TCL) flow/model_timing.tcl scripts/compare_models.py \
	  $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

$(VIEWS)/seim_asr_%.sdc: $(VIEWS_WORK)/sdc_%.inputs $(VIEWS)/seim_asr.v $(VIEWS_WORK)/seim_asr.spef
	$(call run_view,sdc,sdc_$*,MODE=$(sdc_mode) CORNER=$(sdc_corner) VIEWS_HEADER="$(sdc_header)")
	@echo "== views $(sdc_mode) SDC at $(sdc_corner) in a fresh session"
	@CORNER=$(sdc_corner) TIMING_SDC=$@ NETLIST=$(VIEWS)/seim_asr.v SPEF=$(VIEWS_WORK)/seim_asr.spef \
	  TABLE=$(VIEWS_WORK)/$(sdc_mode)_written_$(sdc_corner).csv \
	  $(PNR) -threads $(THREADS) -exit -log $(VIEWS_WORK)/logs/sdc_$*_check.log flow/model_timing.tcl > /dev/null \
	  || { tail -n 20 $(VIEWS_WORK)/logs/sdc_$*_check.log; rm -f $@; exit 1; }
	@$(PYTHON) scripts/compare_models.py --flat $(VIEWS_WORK)/$(sdc_mode)_source_$(sdc_corner).csv \
	  --view $(VIEWS_WORK)/$(sdc_mode)_written_$(sdc_corner).csv --tolerance-ps 0.01 --with-clocks \
	  --label "$(sdc_mode) SDC at $(sdc_corner)" --names "source SDC,written SDC" \
	  || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------

# Each grade keeps its timing models in a folder of its own (GRADE_VIEWS),
# so that neither grade's rebuilt check reads the other's. The abstract and
# the notch pin order are shared: the 1.05 GHz part writes them to views/,
# and the other grades' rebuilt checks hold their layouts to them.
GRADE_VIEWS     ?= views
COMMITTED_VIEWS := $(foreach corner,$(VIEW_CORNERS),seim_asr_$(corner).lib)
ifeq ($(GRADE_VIEWS),views)
COMMITTED_VIEWS += seim_asr.lef notch_pin_order.csv
endif

views-update: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p $(GRADE_VIEWS)
	cp $^ $(GRADE_VIEWS)/
	@echo "$(GRADE_VIEWS)/ now holds the views of $(BUILD)"

# ----------------------------------------------------------------------
# Models against flat timing
# ----------------------------------------------------------------------

# Every port's setup, hold and clock-to-output slack through each model,
# less the flat netlist's on its parasitics under the port budgets of the
# views SDC, must lie between -MODEL_TOLERANCE_PS (the model more
# pessimistic) and +MODEL_OPTIMISM_PS.
MODEL_TOLERANCE_PS ?= 6
MODEL_OPTIMISM_PS  ?= 1
MODEL_CHECK        := $(VIEWS_WORK)/model_check

# The check's logs are named apart from the writer's model_CORNER.log,
# which they would overwrite.
$(MODEL_CHECK)/flat_%.csv: $(VIEWS)/seim_asr.v $(VIEWS_WORK)/seim_asr.spef $(VIEWS_SDC) flow/model_timing.tcl \
                           flow/port_slacks.tcl tools/views.mk
	$(call time_ports,check_flat_$*,CORNER=$* TIMING_SDC=$(VIEWS_SDC) NETLIST=$(VIEWS)/seim_asr.v \
	  SPEF=$(VIEWS_WORK)/seim_asr.spef MODEL_TIMER_SETTINGS="$(MODEL_TIMER_SETTINGS)")

$(MODEL_CHECK)/model_%.csv: $(VIEWS)/seim_asr_%.lib $(VIEWS)/seim_asr.v $(VIEWS_SDC) flow/model_timing.tcl \
                            flow/port_slacks.tcl
	$(call time_ports,check_model_$*,CORNER=$* TIMING_SDC=$(VIEWS_SDC) NETLIST=$(VIEWS)/seim_asr.v MODEL=$<)

model-check: $(foreach corner,$(VIEW_CORNERS),$(MODEL_CHECK)/flat_$(corner).csv $(MODEL_CHECK)/model_$(corner).csv)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) scripts/compare_models.py --flat $(MODEL_CHECK)/flat_$$corner.csv \
	    --view $(MODEL_CHECK)/model_$$corner.csv --tolerance-ps $(MODEL_TOLERANCE_PS) \
	    --optimism-ps $(MODEL_OPTIMISM_PS) --label "$$corner model" \
	    --report $(MODEL_CHECK)/differences_$$corner.csv || status=1; \
	done; exit $$status

# The SS model timed against the flat block at FF must fail.
model-check-bad: $(MODEL_CHECK)/flat_ff.csv $(MODEL_CHECK)/model_ss.csv
	@status=0; $(PYTHON) scripts/compare_models.py --flat $(MODEL_CHECK)/flat_ff.csv \
	  --view $(MODEL_CHECK)/model_ss.csv --tolerance-ps $(MODEL_TOLERANCE_PS) \
	  --optimism-ps $(MODEL_OPTIMISM_PS) --label "ss model as ff" \
	  > $(MODEL_CHECK)/wrong_corner.txt || status=$$?; \
	cat $(MODEL_CHECK)/wrong_corner.txt; \
	test $$status -eq 1 && grep -q '^FAIL  ss model as ff' $(MODEL_CHECK)/wrong_corner.txt \
	  && echo "model check rejects the SS model taken as FF as it must"

# ----------------------------------------------------------------------
# Notch pin order
# ----------------------------------------------------------------------

# The floorplan check must reject an order file with one pair swapped.
floorplan-check-bad: $(BUILD)/place.odb
	@mkdir -p $(VIEWS_WORK)
	@status=0; $(PYTHON) scripts/check_floorplan.py --summary $(BUILD)/place.json --settings flow/settings.tcl \
	  --chains $(BUILD)/scan_chains.txt --pin-order tests/cases/notch_pin_order_swapped.csv \
	  > $(VIEWS_WORK)/floorplan_check_bad.txt || status=$$?; \
	grep -E '^FAIL' $(VIEWS_WORK)/floorplan_check_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL  notch pin order .*cmd_data\[7\]' $(VIEWS_WORK)/floorplan_check_bad.txt \
	  && echo "floorplan check rejects tests/cases/notch_pin_order_swapped.csv as it must"
