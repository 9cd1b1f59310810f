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
               flow/detail_route.tcl flow/hold_repair.tcl \
               scripts/flow_settings.py scripts/floorplan_geometry.py $(DESIGN_FILE) \
               $(wildcard flow/settings_$(GRADE).tcl)

# Stages compare their inputs by content, because the checkout is laid
# anew each session. A stage's .inputs file holds the hashes of what it
# reads and is rewritten only when one of them changes, so the stage runs
# again only then.
define hash_inputs
	@mkdir -p $(BUILD)/logs
	@scripts/content_stamp.sh $@ "tool=$$($(PNR) --version)" "hold options=$(HOLD_REPAIR_OPTIONS)" \
	  "repair settings=$(REPAIR_SETTINGS)" $(if $(PLACE_SEED),"placement seed=$(PLACE_SEED)") -- $(1)
endef

# The stages' hold repair keeps nothing in hand above its margin. This
# tool pads ends that meet the margin unless told not to.
HOLD_REPAIR_OPTIONS := -hold_missed_only

# Setup repair's settings by grade (set_opt_config). The 1.05 GHz part
# keeps the tool's defaults. The 1.2 GHz grade prices 1% of the period at
# up to 10% of area where the clock is missed (the tool's default is 1.2),
# because the ends that miss are few and the core has the room, and goes on
# to close the ends within reach when the worst cannot be met.
REPAIR_SETTINGS_1050 :=
REPAIR_SETTINGS_1200 := -area_per_period 10 -close_reachable 1
REPAIR_SETTINGS      := $(REPAIR_SETTINGS_$(GRADE))

# $(call run_stage,NAME) runs flow/NAME.tcl and keeps its log and time.
# A stage that fails loses its database, because a script can stop after
# writing it, and the stage must then run again.
define run_stage
	@echo "== $(1)"
	@BUILD=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC) DONT_USE=$(DONT_USE) HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" \
	  REPAIR_SETTINGS="$(REPAIR_SETTINGS)" PLACE_SEED="$(PLACE_SEED)" \
	  $(TIMER) -o $(BUILD)/logs/$(1).time \
	  $(PNR) -threads $(THREADS) -exit -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -n 20 $(BUILD)/logs/$(1).log; rm -f $@; exit 1; }
	@cat $(BUILD)/logs/$(1).time
endef

.PHONY: floorplan pdn scan global stitch spares place layout-image ir-estimate floorplan-check inputs-always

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
# Spare cells
# ----------------------------------------------------------------------

# The groups are fixed on the stitched database, so the chains never see
# them, and every later stage places and repairs around them.
$(BUILD)/spares.inputs: $(BUILD)/stitch.odb inputs-always
	$(call hash_inputs,$(BUILD)/stitch.inputs $(FLOW_COMMON) flow/spares.tcl)

$(BUILD)/spares.odb: $(BUILD)/spares.inputs
	$(call run_stage,spares)
	@grep -E "^spares:" $(BUILD)/logs/spares.log

spares: $(BUILD)/spares.odb

# ----------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------

$(BUILD)/place.inputs: $(BUILD)/spares.odb inputs-always
	$(call hash_inputs,$(BUILD)/spares.inputs $(FLOW_COMMON) flow/place.tcl flow/layout_summary.tcl)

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
	$(call hash_inputs,$(BUILD)/place.inputs $(FLOW_COMMON) flow/cts.tcl flow/scan_order.tcl)

# The tree builder spends skew on timing unless its option bounds it.
$(BUILD)/cts.odb: export CTS_SKEW_OPTION := -max_skew
$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call run_stage,cts)
	$(PYTHON) scripts/cell_list.py audit $(BUILD)/cts.v --top seim_asr --slvt-limit 28 \
	  --spares $(BUILD)/spares.txt --report $(BUILD)/cts_audit.txt || { rm -f $@; exit 1; }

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
# Leakage recovery of a faster grade
# ----------------------------------------------------------------------

.PHONY: leakage leakage-test

# The 1.05 GHz part goes from the ECO to fill as released. Another grade
# puts data cells back to a higher Vt between them.
ifeq ($(GRADE),1050)
FINISH_START := eco
else
FINISH_START := leakage
endif

LEAKAGE_CHECKS := func_ss func_ff shift_ff func_tt
LEAKAGE_DIR    := $(BUILD)/leakage_checks

$(BUILD)/leakage.inputs: $(BUILD)/eco.odb inputs-always
	$(call hash_inputs,$(BUILD)/eco.inputs $(FLOW_COMMON) $(CELLS_DIR)/approved_cells.txt $(SPARES) \
	  $(wildcard constraints/*.sdc) flow/leakage.tcl flow/leakage_timing.tcl flow/port_slacks.tcl \
	  flow/touchup.tcl scripts/leakage_report.py scripts/cell_list.py)

# After the recovery, flow/touchup.tcl lowers the Vt of cells on the paths
# that still miss setup in mode func at SS alone, and takes back any swap
# that misses hold at FF in either mode. Each mode is then timed at each
# corner in a session of its own, on the ECO's database and on the stage's,
# and the stage fails on a slack that fell under its margin or on a
# netlist that the audit rejects.
$(BUILD)/leakage.odb: export APPROVED := $(CELLS_DIR)/approved_cells.txt
$(BUILD)/leakage.odb: $(BUILD)/leakage.inputs
	$(call run_stage,leakage)
	@grep -E "^leakage: (before|after|swapped|[0-9]+ .* ends fell)" $(BUILD)/logs/leakage.log
	@rm -f $(BUILD)/touchup_swaps.txt
	@for session in pick:func:ss hold:func:ff hold:shift:ff write:func:ss; do \
	  IFS=: read step mode corner <<< "$$session"; \
	  log=$(BUILD)/logs/touchup_$${step}_$$mode.log; \
	  BUILD=$(BUILD) TOUCHUP_STEP=$$step MODE=$$mode CORNER=$$corner $(PNR) -threads $(THREADS) -exit \
	    -log $$log flow/touchup.tcl > /dev/null || { tail -n 5 $$log; rm -f $@; exit 1; }; \
	  grep -E "^touch-up: ([0-9]+ (of|cells)|setup)" $$log; \
	done
	@mkdir -p $(LEAKAGE_DIR)
	@for stage in eco leakage; do for check in $(LEAKAGE_CHECKS); do \
	  MODE=$${check%_*} CORNER=$${check#*_} TIMING_DB=$(BUILD)/$$stage.odb TIMING_SPEF=$(BUILD)/eco.spef \
	    TABLE=$(LEAKAGE_DIR)/$${stage}_$$check.txt $(PNR) -threads $(THREADS) -exit \
	    -log $(LEAKAGE_DIR)/$${stage}_$$check.log flow/leakage_timing.tcl > /dev/null \
	    || { tail -n 5 $(LEAKAGE_DIR)/$${stage}_$$check.log; rm -f $@; exit 1; }; \
	done; done
	$(PYTHON) scripts/leakage_report.py --flow $(BUILD)/leakage_flow.txt --report $(BUILD)/leakage_report.txt \
	  $(foreach check,$(LEAKAGE_CHECKS),--check $(check) $(LEAKAGE_DIR)/eco_$(check).txt \
	  $(LEAKAGE_DIR)/leakage_$(check).txt) || { rm -f $@; exit 1; }
	@rm -f $(BUILD)/leakage_audit.txt
	$(PYTHON) scripts/cell_list.py audit $(BUILD)/leakage.v --top seim_asr --slvt-limit 28 \
	  --spares $(SPARES) --report $(BUILD)/leakage_audit.txt || { rm -f $@; exit 1; }

leakage: $(BUILD)/leakage.odb

$(BUILD)/leakage.v: $(BUILD)/leakage.odb
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# The stage must refuse a list of cells to swap that names cells which
# keep their Vt: a clock buffer, an SRAM clock feed, an LVT XNOR2, a hold
# delay cell and a spare.
leakage-test: $(BUILD)/eco.odb tests/cases/leakage_kept.txt
	@status=0; BUILD=$(BUILD) SDC=$(SDC) DONT_USE=$(DONT_USE) APPROVED=$(CELLS_DIR)/approved_cells.txt \
	  LEAKAGE_ONLY=tests/cases/leakage_kept.txt $(PNR) -threads $(THREADS) -exit \
	  -log $(BUILD)/logs/leakage_test.log flow/leakage.tcl > /dev/null || status=$$?; \
	grep '^leakage: refused' $(BUILD)/logs/leakage_test.log; \
	test $$status -ne 0 && test ! -e $(BUILD)/leakage_named.odb \
	  && for reason in 'clock network' 'SRAM clock' 'no approved twin' 'hold, tie' 'dont_touch' 'port path'; do \
	    grep -q "^leakage: refused .*, $$reason" $(BUILD)/logs/leakage_test.log || exit 1; done \
	  && echo "leakage stage refuses tests/cases/leakage_kept.txt as it must"

# ----------------------------------------------------------------------
# Fill and the final database
# ----------------------------------------------------------------------

$(BUILD)/final.inputs: $(BUILD)/$(FINISH_START).odb inputs-always
	$(call hash_inputs,$(BUILD)/$(FINISH_START).inputs $(FLOW_COMMON) flow/finish.tcl)

$(BUILD)/final.odb: export FINISH_START := $(FINISH_START)
$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call run_stage,finish)
	@grep -E "fill instances" $(BUILD)/logs/finish.log

finish: $(BUILD)/final.odb $(BUILD)/grade.txt

# The grade of the final database, which the ECO stage takes its periods
# from. It is written beside final.odb only when the finish stage's stamp
# holds the grade's design file with its present content.
$(BUILD)/grade.txt: $(BUILD)/final.odb
	@digest=$$(sha256sum < $(DESIGN_FILE) | cut -d' ' -f1); \
	grep -qx "$$digest  $(DESIGN_FILE)" $(BUILD)/final.inputs \
	  || { echo "$(BUILD)/final.inputs does not hold $(DESIGN_FILE) as it is now"; exit 1; }; \
	printf 'grade        %s\ndesign_file  %s\nsha256       %s\n' $(GRADE) $(DESIGN_FILE) $$digest > $@
	@cat $@

# ----------------------------------------------------------------------
# Spare cells on the final database
# ----------------------------------------------------------------------

.PHONY: spares-check spares-check-bad spares-table

SPARES     := $(BUILD)/spares.txt
SPARES_DIR ?= $(BUILD)/spares_check

# $(call spare_dump,STAGE) writes the spares as the stage's database holds them.
define spare_dump
	@mkdir -p $(SPARES_DIR)
	@BUILD=$(BUILD) STAGE=$(1) FOUND=$(SPARES_DIR)/$(1)_found.txt STATUS=$(SPARES_DIR)/$(1)_status.txt \
	  $(PNR) -threads $(THREADS) -exit -log $(SPARES_DIR)/$(1).log flow/spare_check.tcl > /dev/null \
	  || { tail -n 3 $(SPARES_DIR)/$(1).log; exit 1; }
endef

# Every spare of the list stands on the final database with its master,
# place, orientation and tie connections, fixed and with its dont_touch.
spares-check: $(BUILD)/final.odb
	$(call spare_dump,final)
	$(PYTHON) scripts/spare_cells.py check --list $(SPARES) \
	  --found $(SPARES_DIR)/final_found.txt --status $(SPARES_DIR)/final_status.txt

# The check must reject a list with a moved spare and one that leaves a
# spare of the database out.
spares-check-bad: $(BUILD)/final.odb tests/cases/spares_moved.txt tests/cases/spares_dropped.txt
	$(call spare_dump,final)
	@for case in moved dropped; do \
	  $(PYTHON) scripts/spare_cells.py edit --list $(SPARES) --case tests/cases/spares_$$case.txt \
	    --out $(SPARES_DIR)/list_$$case.txt > /dev/null || exit 1; \
	  status=0; $(PYTHON) scripts/spare_cells.py check --list $(SPARES_DIR)/list_$$case.txt \
	    --found $(SPARES_DIR)/final_found.txt --status $(SPARES_DIR)/final_status.txt \
	    > $(SPARES_DIR)/check_$$case.txt || status=$$?; \
	  grep '^FAIL' $(SPARES_DIR)/check_$$case.txt; \
	  test $$status -eq 1 || exit 1; \
	done
	@grep -q '^FAIL  spare_g005_nand2_1 stands at' $(SPARES_DIR)/check_moved.txt \
	  && grep -q '^FAIL  spare_g010_icg is not on the list' $(SPARES_DIR)/check_dropped.txt \
	  && echo "spare check rejects tests/cases/spares_moved.txt and spares_dropped.txt as it must"

# Spare resources by region, for the integration notes
spares-table: $(BUILD)/spares.odb
	$(PYTHON) scripts/spare_cells.py table --list $(SPARES) --out $(BUILD)/spares_table.rst

# ----------------------------------------------------------------------
# Scan chains of the routed block
# ----------------------------------------------------------------------

.PHONY: scan-links scan-chains-routed scan-chains-routed-bad

SCAN_BAD_DIR ?= $(BUILD)/scan_bad

# The routed block as the floorplan check reads it, and the wire and
# cells of each scan link
$(BUILD)/eco_scan.json: $(BUILD)/eco.odb flow/scan_routed.tcl flow/scan_order.tcl flow/layout_summary.tcl
	@BUILD=$(BUILD) STAGE=eco SDC=$(SDC) CHAINS=$(BUILD)/scan_chains_tree.txt SUMMARY=$@.tmp \
	  LINKS=$(BUILD)/scan_links.txt $(PNR) -threads $(THREADS) -exit -log $(BUILD)/logs/scan_routed.log \
	  flow/scan_routed.tcl > /dev/null || { tail -n 20 $(BUILD)/logs/scan_routed.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

scan-links: $(BUILD)/eco_scan.json
	@cat $(BUILD)/scan_links.txt

# The routed chains follow the tree order of the clock-tree stage, not the
# stitch's.
scan-chains-routed: $(BUILD)/eco_scan.json
	$(PYTHON) scripts/check_floorplan.py --summary $< --settings flow/settings.tcl --scan-only \
	  --chains $(BUILD)/scan_chains_tree.txt

# The check must reject a tree order with two flops swapped across the
# clocks, and one with a chain that ends on a first stage.
$(SCAN_BAD_DIR)/%.txt: $(BUILD)/cts.odb tests/cases/scan_order_%.txt scripts/scan_shift.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift.py edit --chains $(BUILD)/scan_chains_tree.txt \
	  --case tests/cases/scan_order_$*.txt --out $@

scan-chains-routed-bad: $(BUILD)/eco_scan.json $(SCAN_BAD_DIR)/swapped.txt $(SCAN_BAD_DIR)/meta_last.txt
	@status=0; $(PYTHON) scripts/check_floorplan.py --summary $< --settings flow/settings.tcl --scan-only \
	  --chains $(SCAN_BAD_DIR)/swapped.txt > $(SCAN_BAD_DIR)/swapped_check.txt || status=$$?; \
	grep '^FAIL' $(SCAN_BAD_DIR)/swapped_check.txt; \
	test $$status -eq 1 && grep -q '^FAIL  scan chains .*chain 5 crosses clocks' $(SCAN_BAD_DIR)/swapped_check.txt \
	  && echo "routed chain check rejects tests/cases/scan_order_swapped.txt as it must"
	@status=0; $(PYTHON) scripts/check_floorplan.py --summary $< --settings flow/settings.tcl --scan-only \
	  --chains $(SCAN_BAD_DIR)/meta_last.txt > $(SCAN_BAD_DIR)/meta_last_check.txt || status=$$?; \
	grep '^FAIL' $(SCAN_BAD_DIR)/meta_last_check.txt; \
	test $$status -eq 1 && grep -q '^FAIL  scan chains .*chain 16 of meta_last.txt ends on the first stage' \
	  $(SCAN_BAD_DIR)/meta_last_check.txt \
	  && echo "routed chain check rejects tests/cases/scan_order_meta_last.txt as it must"

# ----------------------------------------------------------------------
# Hold of the flow's extraction against sign-off's
# ----------------------------------------------------------------------

.PHONY: hold-correlation hold-correlation-test hold-census hold-census-bad hold-estimates hold-estimates-test

# The measurement times the built layout as it stands, so it has no
# prerequisites that would run a stage again.
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/slack/parasitics/FF.spef
CORRELATION  ?= $(BUILD)/correlation

# $(call hold_table,NAME,SPEF) times every hold endpoint of final.odb on a SPEF.
define hold_table
	@mkdir -p $(CORRELATION)
	@BUILD=$(BUILD) STAGE=final SDC=$(SDC) DONT_USE=$(DONT_USE) SPEF=$(2) TABLE=$(CORRELATION)/$(1).tsv \
	  NETS='sram_clkfeed_net_*' $(PNR) -threads $(THREADS) -exit -log $(CORRELATION)/$(1).log \
	  flow/hold_correlation.tcl > /dev/null || { tail -n 3 $(CORRELATION)/$(1).log; exit 1; }
	@grep '^hold endpoints' $(CORRELATION)/$(1).log
endef

hold-correlation:
	$(if $(wildcard $(BUILD)/final.odb),,$(error no $(BUILD)/final.odb))
	$(if $(wildcard $(SIGNOFF_SPEF)),,$(error no $(SIGNOFF_SPEF), which signoff run --only slack writes))
	$(call hold_table,flow,$(BUILD)/eco.spef)
	$(call hold_table,signoff,$(SIGNOFF_SPEF))
	$(PYTHON) scripts/spef_compare.py $(SIGNOFF_SPEF) $(BUILD)/eco.spef --nets '^sram_clkfeed_net_' \
	  --csv $(CORRELATION)/nets.csv > $(CORRELATION)/spef_compare.txt
	$(PYTHON) scripts/hold_correlation.py $(CORRELATION)/flow.tsv $(CORRELATION)/signoff.tsv \
	  --csv $(CORRELATION)/hold_difference.csv | tee $(CORRELATION)/hold_difference.txt

# Both must refuse a SPEF or a table of another layout.
hold-correlation-test:
	@mkdir -p $(CORRELATION)
	@! BUILD=$(BUILD) STAGE=final SDC=$(SDC) DONT_USE=$(DONT_USE) SPEF=$(BUILD)/route.spef \
	  TABLE=$(CORRELATION)/route.tsv $(PNR) -threads $(THREADS) -exit -log $(CORRELATION)/route.log \
	  flow/hold_correlation.tcl > /dev/null
	@grep -q 'of another layout' $(CORRELATION)/route.log
	@! $(PYTHON) scripts/hold_correlation.py tests/cases/hold_table_cut.tsv $(CORRELATION)/flow.tsv > /dev/null
	@echo "hold correlation rejects route.spef on final.odb and tests/cases/hold_table_cut.tsv as it must"

# Census of the delay cells that repair put in, by stage, master and
# endpoint class, from the databases of each stage and ECO round.
HOLD_CENSUS ?= $(BUILD)/census
KIT_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF     := $(FLOW_HOME)/platforms/asap7/lef
CENSUS_MARGINS = $(shell $(PYTHON) -c "import sys; sys.path.insert(0, 'scripts'); \
  from flow_settings import read_settings; s = read_settings('flow/settings.tcl'); m = s['eco_hold_margin']; \
  print(f\"tree={m - s['placement_hold_error']} groute={m - s['groute_hold_error']} eco={m}\")")

# Where the leakage recovery runs, it changes masters after the last ECO
# round, so its database is the last snapshot.
CENSUS_LEAKAGE = $(if $(filter leakage,$(FINISH_START)),leakage:$(BUILD)/eco.spef)

hold-census: $(BUILD)/final.odb
	@mkdir -p $(HOLD_CENSUS)
	@rounds=$$(cd $(BUILD) && ls eco_round*.odb | sed 's/\.odb$$//' | sort -V); \
	for entry in place: cts_prehold:placement cts:placement groute: route:$(BUILD)/route.spef \
	    $$(for round in $$rounds; do echo $$round:$(BUILD)/$$round.spef; done) $(CENSUS_LEAKAGE) final:$(BUILD)/eco.spef; do \
	  stage=$${entry%%:*}; parasitics=$${entry#*:}; \
	  BUILD=$(BUILD) STAGE=$$stage CENSUS=$(HOLD_CENSUS) PARASITICS=$$parasitics SDC=$(SDC) DONT_USE=$(DONT_USE) \
	    $(PNR) -threads $(THREADS) -exit -log $(HOLD_CENSUS)/$$stage.log flow/hold_census.tcl > /dev/null \
	    || { tail -n 3 $(HOLD_CENSUS)/$$stage.log; exit 1; }; \
	done
	@$(call census_report,$(SPARES),$(HOLD_CENSUS)/hold_census.txt)

# The census must fail on the spare delay cells once the list leaves them
# out, because no repair step put them in.
hold-census-bad: tests/cases/spares_no_delay.txt
	$(if $(wildcard $(HOLD_CENSUS)/final.cells),,$(error no census of final.odb, which make hold-census writes))
	$(PYTHON) scripts/spare_cells.py edit --list $(SPARES) --case $< --out $(HOLD_CENSUS)/spares_no_delay.txt
	@status=0; { $(call census_report,$(HOLD_CENSUS)/spares_no_delay.txt,$(HOLD_CENSUS)/hold_census_bad.txt); } \
	  > $(HOLD_CENSUS)/hold_census_bad.log || status=$$?; \
	grep '^FAIL' $(HOLD_CENSUS)/hold_census_bad.log; \
	test $$status -eq 1 && grep -q '^FAIL  hold census: spare_g[0-9]*_delay is a delay cell of the placed netlist' \
	  $(HOLD_CENSUS)/hold_census_bad.log \
	  && echo "hold census rejects tests/cases/spares_no_delay.txt as it must"

# $(call census_report,SPARE LIST,REPORT) writes the census from the
# files of every stage.
define census_report
	rounds=$$(cd $(BUILD) && ls eco_round*.odb | sed 's/\.odb$$//' | sort -V); \
	margins="$(CENSUS_MARGINS)"; \
	$(PYTHON) scripts/hold_census.py --census $(HOLD_CENSUS) --spares $(1) \
	  --snapshot placed/placed=place --snapshot tree/setup=cts_prehold --snapshot tree/hold=cts \
	  --snapshot groute/hold=groute --snapshot route/route=route \
	  $$(for round in $$rounds; do echo --snapshot $${round/eco_round/eco}/hold=$$round; done) \
	  $(if $(CENSUS_LEAKAGE),--snapshot leakage/vt=leakage) \
	  $$(for item in $$margins; do stage=$${item%%=*}; value=$${item#*=}; \
	     if [ $$stage = eco ]; then for round in $$rounds; do echo --margin $${round/eco_round/eco}=$$value; done; \
	     else echo --margin $$item; fi; done) \
	  --final final --before cts_prehold --chains $(BUILD)/scan_chains_tree.txt \
	  --liberty "$(KIT_LIB)/*_FF_*.lib*" --liberty "$(KIT_LIB)/fakeram*.lib" \
	  $(foreach vt,R L SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --links $(HOLD_CENSUS)/links.csv --report $(2)
endef

# Routed hold against placement and global-route estimates of the routed
# netlist, which sets how far the earlier stages repair
ESTIMATES ?= $(BUILD)/estimates

hold-estimates: $(BUILD)/eco.odb
	@mkdir -p $(ESTIMATES)
	@BUILD=$(BUILD) ESTIMATES=$(ESTIMATES) SDC=$(SDC) DONT_USE=$(DONT_USE) $(PNR) -threads $(THREADS) -exit \
	  -log $(ESTIMATES)/estimates.log flow/hold_estimates.tcl > /dev/null \
	  || { tail -n 3 $(ESTIMATES)/estimates.log; exit 1; }
	$(PYTHON) scripts/hold_estimates.py --routed $(ESTIMATES)/routed.txt \
	  --estimate placement=$(ESTIMATES)/placement.txt --estimate groute=$(ESTIMATES)/groute.txt

# The comparison must refuse estimates of other endpoints.
hold-estimates-test:
	@! $(PYTHON) scripts/hold_estimates.py --routed $(ESTIMATES)/routed.txt \
	  --estimate placement=tests/cases/hold_slacks_cut.txt > /dev/null
	@echo "hold estimates reject tests/cases/hold_slacks_cut.txt as it must"

# ----------------------------------------------------------------------
# Period budget of the planned path classes
# ----------------------------------------------------------------------

.PHONY: path-budget

# Times the final layout on sign-off's SS parasitics, so it has no
# prerequisites that would run a stage again.
BUDGET_SPEF ?= $(SIGNOFF_OUT)/full/parasitics/SS.spef

path-budget:
	$(if $(wildcard $(BUILD)/final.odb),,$(error no $(BUILD)/final.odb))
	$(if $(wildcard $(BUDGET_SPEF)),,$(error no $(BUDGET_SPEF), which a sign-off run writes))
	@BUILD=$(BUILD) SDC=constraints/seim_asr_func.sdc SPEF=$(BUDGET_SPEF) TABLE=$(BUILD)/path_budget.txt \
	  $(PNR) -threads $(THREADS) -exit -log $(BUILD)/logs/path_budget.log flow/path_budget.tcl > /dev/null \
	  || { tail -n 5 $(BUILD)/logs/path_budget.log; exit 1; }
	@cat $(BUILD)/path_budget.txt
