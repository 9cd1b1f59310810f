# ----------------------------------------------------------------------
# rehearsal.mk : proofs and own checks of the rehearsal ECOs
# ----------------------------------------------------------------------

REHEARSAL_LAYOUT = build/eco/$*/layout
REHEARSAL_CHECKS = build/eco/$*/checks
REHEARSAL_CHAINS = $(ECO_START)/scan_chains_tree.txt

.PHONY: eco-diff-test $(foreach name,$(ECO_NAMES),eco-diff-$(name) eco-checks-$(name))

# ----------------------------------------------------------------------
# Patched netlist against the released one
# ----------------------------------------------------------------------

# The two netlists must differ at the registers of eco/NAME/differs.txt
# and nowhere else. eqcheck exits 1 on a difference, and 2 when a new
# register has no partner, so the rule reads its report and fails on a
# point or a new register outside the list, on no difference at all and
# on any other exit.
$(ECO_NAMES:%=eco-diff-%): eco-diff-%: eco-synth-%
	rm -rf $(EQUIV_DIR)/eco_$*_diff
	mkdir -p $(EQUIV_DIR)/eco_$*_diff/inputs
	$(EQUIV_JOB) strip $(SYNTH_NETLIST) $(EQUIV_DIR)/eco_$*_diff/inputs/golden.v $(addprefix --port ,$(EQUIV_SCAN_OUT))
	$(EQUIV_JOB) strip build/eco/$*/synth/$(SYNTH_TOP).v $(EQUIV_DIR)/eco_$*_diff/inputs/netlist.v \
	  $(addprefix --port ,$(EQUIV_SCAN_OUT))
	$(call equiv_run,eco_$*_diff,$(EQUIV_TOP),--golden inputs/golden.v --golden-kind netlist)
	$(PYTHON) tools/eco_differs.py $(EQUIV_DIR)/eco_$*_diff/report.json \
	  --exit $$(cat $(EQUIV_DIR)/eco_$*_diff/exit.txt) --expect eco/$*/differs.txt \
	  --netlist build/eco/$*/synth/$(SYNTH_TOP).v

# The check must reject the tracker's proof against a list that leaves
# out all but one of its registers.
eco-diff-test: eco-diff-tracker
	@status=0; $(PYTHON) tools/eco_differs.py $(EQUIV_DIR)/eco_tracker_diff/report.json \
	  --exit $$(cat $(EQUIV_DIR)/eco_tracker_diff/exit.txt) --expect tests/cases/eco_differs_short.txt \
	  --netlist build/eco/tracker/synth/$(SYNTH_TOP).v > $(EQUIV_DIR)/eco_differs_short.txt || status=$$?; \
	grep '^FAIL' $(EQUIV_DIR)/eco_differs_short.txt; \
	test $$status -eq 1 && grep -q '^FAIL  .* points differ, more than the 24 listed registers' \
	  $(EQUIV_DIR)/eco_differs_short.txt \
	  && echo "differs check rejects tests/cases/eco_differs_short.txt as it must"

# ----------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------

# The spare list, the chain order, the shift lengths and the clock limits
# are those of the start layout, because a metal-only ECO moves no cell.
$(ECO_NAMES:%=eco-checks-%): eco-checks-%:
	test -f $(REHEARSAL_LAYOUT)/final.odb -a -f $(REHEARSAL_LAYOUT)/final.spef -a -f $(REHEARSAL_CHAINS)
	@mkdir -p $(REHEARSAL_CHECKS)

	@echo "== cell audit"
	$(PYTHON) scripts/cell_list.py audit $(REHEARSAL_LAYOUT)/seim_asr.v --top seim_asr --slvt-limit 28 \
	  --spares $(ECO_START)/spares.txt --report $(REHEARSAL_CHECKS)/cell_audit.txt

	@echo "== routed scan chains"
	BUILD=$(REHEARSAL_LAYOUT) STAGE=final SDC=$(SDC) CHAINS=$(REHEARSAL_CHAINS) \
	  SUMMARY=$(REHEARSAL_CHECKS)/final_scan.json LINKS=$(REHEARSAL_CHECKS)/scan_links.txt \
	  $(PNR) -threads $(THREADS) -exit -log $(REHEARSAL_CHECKS)/scan_routed.log flow/scan_routed.tcl > /dev/null
	$(PYTHON) scripts/check_floorplan.py --summary $(REHEARSAL_CHECKS)/final_scan.json \
	  --settings flow/settings.tcl --scan-only --chains $(REHEARSAL_CHAINS)

	@echo "== routed scan shift"
	BUILD=$(REHEARSAL_LAYOUT) SCAN_STAGE=final SCAN_NETLIST=$(REHEARSAL_CHECKS)/seim_asr_routed.v \
	  $(PNR) -exit -log $(REHEARSAL_CHECKS)/scan_netlist.log tests/scan_shift_netlist.tcl > /dev/null
	$(PYTHON) scripts/scan_shift.py models --kit $(CELL_MODELS) --out $(REHEARSAL_CHECKS)/cells
	$(PYTHON) scripts/scan_shift.py plusargs --chains $(REHEARSAL_CHAINS) --out $(REHEARSAL_CHECKS)/plusargs.txt
	$(TIMER) -o $(REHEARSAL_CHECKS)/scan_shift.time $(SCAN_SIM) -f $(REHEARSAL_CHECKS)/cells/cells.f \
	  $(SRAM_MODELS) $(REHEARSAL_CHECKS)/seim_asr_routed.v tests/scan_shift_tb.sv \
	  $$(cat $(REHEARSAL_CHECKS)/plusargs.txt) > $(REHEARSAL_CHECKS)/scan_shift.log 2>&1 \
	  || { tail -n 30 $(REHEARSAL_CHECKS)/scan_shift.log; exit 1; }
	@grep '^scan shift:' $(REHEARSAL_CHECKS)/scan_shift.log

	@echo "== routed clock table"
	@BUILD=$(REHEARSAL_LAYOUT) STAGE=final SDC=$(SDC) TABLE=$(REHEARSAL_CHECKS)/clock_table.txt \
	  $(PNR) -threads $(THREADS) -exit -log $(REHEARSAL_CHECKS)/clock_table.log flow/clock_table.tcl \
	  > /dev/null || { cat $(REHEARSAL_CHECKS)/clock_table.txt; exit 1; }
	@cat $(REHEARSAL_CHECKS)/clock_table.txt
