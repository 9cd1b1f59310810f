# ----------------------------------------------------------------------
# pnr.mk : layout stages on laypnr, picture on openroad
# ----------------------------------------------------------------------

BUILD    ?= build/layout
NETLIST  ?=
SDC      ?=
DONT_USE ?= $(CELLS_DIR)/dont_use_layout.txt
PYTHON   ?= python3
OPENROAD ?= openroad
TIMER    ?= /usr/bin/time -f "%e s wall, %M kB peak"

LAYOUT_IMAGE ?= doc/layout_placed.png

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/database.tcl flow/timing_report.tcl \
               flow/detail_route.tcl \
               scripts/flow_settings.py scripts/floorplan_geometry.py

# Stages compare their inputs by content, because the checkout is laid
# anew each session. A stage's .inputs file holds the hashes of what it
# reads and is rewritten only when one of them changes, so the stage runs
# again only then.
define hash_inputs
	@mkdir -p $(BUILD)/logs
	@scripts/content_stamp.sh $@ "tool=$$($(PNR) --version)" -- $(1)
endef

# $(call run_stage,NAME) runs flow/NAME.tcl and keeps its log and time.
# A stage that fails loses its database, because a script can stop after
# writing it, and the stage must then run again.
define run_stage
	@echo "== $(1)"
	@BUILD=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC) DONT_USE=$(DONT_USE) $(TIMER) -o $(BUILD)/logs/$(1).time \
	  $(PNR) -threads $(THREADS) -exit -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -n 20 $(BUILD)/logs/$(1).log; rm -f $@; exit 1; }
	@cat $(BUILD)/logs/$(1).time
endef

.PHONY: floorplan pdn scan global stitch place layout-image ir-estimate floorplan-check inputs-always

inputs-always:

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

$(BUILD)/floorplan.inputs: $(NETLIST) inputs-always
	$(if $(NETLIST),,$(error NETLIST names no netlist))
	$(call hash_inputs,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl \
	  scripts/size_outline.py scripts/place_macros.py scripts/place_pins.py)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(PYTHON) scripts/size_outline.py --netlist $(NETLIST) \
	  --tcl $(BUILD)/outline.tcl --json $(BUILD)/outline.json > $(BUILD)/outline.txt
	@cat $(BUILD)/outline.txt
	$(PYTHON) scripts/place_macros.py --netlist $(NETLIST) --outline $(BUILD)/outline.json \
	  --tcl $(BUILD)/macros.tcl
	$(PYTHON) scripts/place_pins.py --netlist $(NETLIST) --outline $(BUILD)/outline.json \
	  --tcl $(BUILD)/pins.tcl --order $(BUILD)/notch_pin_order.csv
	$(call run_stage,floorplan)

floorplan: $(BUILD)/floorplan.odb

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb inputs-always
	$(call hash_inputs,$(BUILD)/floorplan.inputs $(FLOW_COMMON) flow/pdn.tcl)

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call run_stage,pdn)

pdn: $(BUILD)/pdn.odb

# ----------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------

$(BUILD)/scan.inputs: $(BUILD)/pdn.odb inputs-always
	$(call hash_inputs,$(BUILD)/pdn.inputs $(FLOW_COMMON) flow/scan_swap.tcl)

$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(call run_stage,scan_swap)

scan: $(BUILD)/scan.odb

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

$(BUILD)/global.inputs: $(BUILD)/scan.odb $(DONT_USE) inputs-always
	$(if $(SDC),,$(error SDC names no constraints file))
	$(if $(DONT_USE),,$(error DONT_USE names no list of barred cells))
	$(call hash_inputs,$(BUILD)/scan.inputs $(SDC) $(DONT_USE) $(FLOW_COMMON) flow/global.tcl)

$(BUILD)/global.odb: $(BUILD)/global.inputs
	$(call run_stage,global)

global: $(BUILD)/global.odb

# ----------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------

# The chains are stitched by location on global.odb, between the first
# global placement and the repair and detailed placement below.
$(BUILD)/stitch.inputs: $(BUILD)/global.odb $(DONT_USE) inputs-always
	$(call hash_inputs,$(BUILD)/global.inputs $(DONT_USE) $(FLOW_COMMON) flow/scan_stitch.tcl)

$(BUILD)/stitch.odb: $(BUILD)/stitch.inputs
	$(call run_stage,scan_stitch)

stitch: $(BUILD)/stitch.odb

# ----------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------

$(BUILD)/place.inputs: $(BUILD)/stitch.odb inputs-always
	$(call hash_inputs,$(BUILD)/stitch.inputs $(FLOW_COMMON) flow/place.tcl flow/layout_summary.tcl)

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run_stage,place)

place: $(BUILD)/place.odb

# ----------------------------------------------------------------------
# Picture, drop estimate and floorplan check
# ----------------------------------------------------------------------

$(BUILD)/image.inputs: $(BUILD)/place.odb inputs-always
	$(call hash_inputs,$(BUILD)/place.inputs flow/settings.tcl flow/layout_image.tcl scripts/shrink_image.py)

$(LAYOUT_IMAGE): $(BUILD)/image.inputs
	@echo "== layout_image"
	@BUILD=$(BUILD) IMAGE=$(BUILD)/layout_full.png QT_QPA_PLATFORM=offscreen $(TIMER) -o $(BUILD)/logs/layout_image.time \
	  $(OPENROAD) -no_splash -exit -log $(BUILD)/logs/layout_image.log flow/layout_image.tcl > /dev/null
	@cat $(BUILD)/logs/layout_image.time
	$(PYTHON) scripts/shrink_image.py $(BUILD)/layout_full.png $@ --factor 2

# The routed block after the ECO, for the README
ROUTED_IMAGE ?= doc/layout_routed.png

routed-image: $(BUILD)/eco.odb
	@echo "== layout_image eco"
	@BUILD=$(BUILD) IMAGE_STAGE=eco IMAGE=$(BUILD)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit -log $(BUILD)/logs/routed_image.log flow/layout_image.tcl > /dev/null
	$(PYTHON) scripts/shrink_image.py $(BUILD)/routed_full.png $(ROUTED_IMAGE) --factor 2

layout-image: $(LAYOUT_IMAGE)

$(BUILD)/ir.inputs: $(BUILD)/place.odb inputs-always
	$(call hash_inputs,$(BUILD)/place.inputs $(FLOW_COMMON) flow/ir_estimate.tcl scripts/place_bumps.py)

$(BUILD)/ir.rpt: $(BUILD)/ir.inputs
	$(PYTHON) scripts/place_bumps.py --outline $(BUILD)/outline.json --out $(BUILD)/bumps
	$(call run_stage,ir_estimate)
	@grep -E "PSM-0040|Total power|Supply voltage|Worstcase|Average|Percentage" $(BUILD)/logs/ir_estimate.log | tee $@

ir-estimate: $(BUILD)/ir.rpt

floorplan-check: $(BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py --summary $(BUILD)/place.json --settings flow/settings.tcl \
	  --chains $(BUILD)/scan_chains.txt --pin-order views/notch_pin_order.csv

# ----------------------------------------------------------------------
# Clock trees and repair after the tree
# ----------------------------------------------------------------------

.PHONY: cts clock-table clock-table-routed clock-table-test groute routed-image

$(BUILD)/cts.inputs: $(BUILD)/place.odb inputs-always
	$(call hash_inputs,$(BUILD)/place.inputs $(FLOW_COMMON) flow/cts.tcl)

# The tree builder spends skew on timing unless its option bounds it.
$(BUILD)/cts.odb: export CTS_SKEW_OPTION := -max_skew
$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call run_stage,cts)
	$(PYTHON) scripts/cell_list.py audit $(BUILD)/cts.v --top seim_asr --slvt-limit 28 \
	  --report $(BUILD)/cts_audit.txt || { rm -f $@; exit 1; }

cts: $(BUILD)/cts.odb

# The clock table fails on a clock without a tree or past its limits. Its
# test runs it on the placed database, which has no tree, and must see it
# fail.
# $(call clock_table,STAGE,LOG) writes the table of a stage's database.
define clock_table
	@BUILD=$(BUILD) STAGE=$(1) SDC=$(SDC) TABLE=$@.tmp \
	  $(PNR) -threads $(THREADS) -exit -log $(BUILD)/logs/$(2).log flow/clock_table.tcl > /dev/null \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@
endef

$(BUILD)/clock_table.txt: $(BUILD)/cts.odb flow/clock_table.tcl
	$(call clock_table,cts,clock_table)

clock-table: $(BUILD)/clock_table.txt

# The same table on the routed extraction after the ECO, which also holds
# each SRAM clock to its target at SS.
$(BUILD)/clock_table_routed.txt: $(BUILD)/eco.odb flow/clock_table.tcl
	$(call clock_table,eco,clock_table_routed)

clock-table-routed: $(BUILD)/clock_table_routed.txt

clock-table-test: $(BUILD)/place.odb
	@status=0; BUILD=$(BUILD) STAGE=place SDC=$(SDC) TABLE=$(BUILD)/clock_table_place.txt \
	  $(PNR) -threads $(THREADS) -exit -log $(BUILD)/logs/clock_table_place.log flow/clock_table.tcl \
	  > /dev/null || status=$$?; \
	cat $(BUILD)/clock_table_place.txt; \
	test $$status -eq 1 && grep -q '^FAIL core_clk drives' $(BUILD)/clock_table_place.txt \
	  && echo "clock table rejects the placed database as it must"

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

$(BUILD)/groute.inputs: $(BUILD)/cts.odb inputs-always
	$(call hash_inputs,$(BUILD)/cts.inputs $(FLOW_COMMON) flow/groute.tcl)

$(BUILD)/groute.odb: $(BUILD)/groute.inputs
	$(call run_stage,groute)

groute: $(BUILD)/groute.odb

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

.PHONY: route

$(BUILD)/route.inputs: $(BUILD)/groute.odb inputs-always
	$(call hash_inputs,$(BUILD)/groute.inputs $(FLOW_COMMON) flow/route.tcl)

# The router stops at the stage's time limit with violations left, and the
# stage still passes, so the count is taken from its log.
$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(call run_stage,route)
	@grep -E "router violations left" $(BUILD)/logs/route.log

route: $(BUILD)/route.odb

# ----------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------

.PHONY: eco finish

$(BUILD)/eco.inputs: $(BUILD)/route.odb inputs-always
	$(call hash_inputs,$(BUILD)/route.inputs $(FLOW_COMMON) flow/eco.tcl)

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(call run_stage,eco)
	@grep -E "^ECO:|router violations left" $(BUILD)/logs/eco.log

eco: $(BUILD)/eco.odb

# ----------------------------------------------------------------------
# Fill and the final database
# ----------------------------------------------------------------------

$(BUILD)/final.inputs: $(BUILD)/eco.odb inputs-always
	$(call hash_inputs,$(BUILD)/eco.inputs $(FLOW_COMMON) flow/finish.tcl)

$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call run_stage,finish)
	@grep -E "fill instances" $(BUILD)/logs/finish.log

finish: $(BUILD)/final.odb
