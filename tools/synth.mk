# ==============================================================================
# synth.mk : synthesis and cell list rules
# ==============================================================================

SYNTH_TOP          ?= seim_asr
RTL_FILES          ?= $(sort $(wildcard rtl/*.sv))
TRACKER_ENTRIES    ?= 24
SYNTH_SDC          ?= constraints/seim_asr_flow.sdc
SYNTH_DIR          ?= build/synth
CELLS_DIR          ?= build/cells
SYNTH_EFFORT       ?= medium
SYNTH_LEAK_PRICE   ?= 0.3
SYNTH_LATE_DERATE  ?= 1.10
SYNTH_CLOCK_GATING ?= 0
SLVT_LIMIT         ?= 28

PYTHON             ?= python3
CELL_LIST          := $(PYTHON) scripts/cell_list.py

# ------------------------------------------------------------------------------
# Approved cells and don't-use lists
# ------------------------------------------------------------------------------

CELL_LISTS := $(CELLS_DIR)/approved_cells.txt \
              $(CELLS_DIR)/dont_use_synthesis.txt \
              $(CELLS_DIR)/dont_use_layout.txt

$(CELLS_DIR)/cells.inputs: synth-inputs-always
	scripts/content_stamp.sh $@ -- scripts/cell_list.py scripts/flow_settings.py flow/settings.tcl

$(CELLS_DIR)/dont_use_synthesis.txt: $(CELLS_DIR)/cells.inputs
	$(CELL_LIST) build --out $(CELLS_DIR)

$(CELLS_DIR)/approved_cells.txt $(CELLS_DIR)/dont_use_layout.txt: $(CELLS_DIR)/dont_use_synthesis.txt

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_UNITS   := $(SYNTH_DIR)/units/units.tsv
SYNTH_INPUTS  := $(SYNTH_DIR)/synth.inputs $(CELLS_DIR)/dont_use_synthesis.txt

# The constraints read the grade's clock periods from its design file at the
# project's root, and gatesyn lets an SDC file read only below its own
# folder, below DESIGN_DIR and below the folder of read_sdc -read_dir.
SYNTH_ENV = SYNTH_TOP=$(SYNTH_TOP) \
            DESIGN_DIR=$(CURDIR) \
            DESIGN_FILE=$(DESIGN_FILE) \
            SYNTH_DIR=$(SYNTH_DIR) \
            SYNTH_SDC=$(SYNTH_SDC) \
            SYNTH_DONT_USE=$(CELLS_DIR)/dont_use_synthesis.txt \
            SYNTH_EFFORT=$(SYNTH_EFFORT) \
            SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
            SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
            SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
            TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
            RTL_FILES="$(RTL_FILES)" \
            THREADS=$(THREADS)

# The netlist is rebuilt when the content of its inputs changes, not their
# dates, because the checkout is laid anew for every session.
$(SYNTH_DIR)/synth.inputs: synth-inputs-always
	scripts/content_stamp.sh $@ "VERSION=$$($(SYNTH) --version | head -n 1)" \
	  TRACKER_ENTRIES=$(TRACKER_ENTRIES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
	  SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) SYNTH_SDC=$(SYNTH_SDC) \
	  -- $(RTL_FILES) $(wildcard constraints/*.sdc) $(DESIGN_FILE) tools/synth.tcl scripts/cell_list.py

# The flat netlist, its reports and stages for the equivalence checker, then
# the audit of banned cells and SLVT share.
$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/reports
	$(SYNTH_ENV) SYNTH_PASS=netlist \
	  $(SYNTH) --run-record $(SYNTH_DIR)/reports/run.json tools/synth.tcl \
	  > $(SYNTH_DIR)/reports/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/reports/synth.log; rm -f $@; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/reports/synth.log || true
	$(CELL_LIST) audit $@ --top $(SYNTH_TOP) --slvt-limit $(SLVT_LIMIT) \
	  --report $(SYNTH_DIR)/reports/cell_audit.txt || { rm -f $@; exit 1; }

# Cell counts by unit, from a second build that keeps the modules. It waits
# for the netlist, so the two builds never share the threads.
$(SYNTH_UNITS): $(SYNTH_INPUTS) | $(SYNTH_NETLIST)
	rm -rf $(SYNTH_DIR)/units
	mkdir -p $(SYNTH_DIR)/units
	$(SYNTH_ENV) SYNTH_PASS=units \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/units/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/units/synth.log; rm -f $@; exit 1; }
	cat $@

.PHONY: synth synth-units cell-lists synth-inputs-always
synth-inputs-always:
synth: $(SYNTH_NETLIST) $(SYNTH_UNITS)
synth-units: $(SYNTH_UNITS)
cell-lists: $(CELL_LISTS)
