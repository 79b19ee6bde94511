# HAND-OFF TO THE SOC
# Include this file after scripts/signoff.mk. The rule builds the layout and its views if they are
# missing or stale, times every mode at every corner, and gathers what the top needs into one
# folder with a manifest. The IR reports come from a sign-off run (SIGNOFF_OUT), which this rule
# never starts, because the IR check alone takes about 40 minutes.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RAILS ?= VDD VSS
SDC_CHECK_RUN ?= sta -no_init -no_splash -exit
HANDOFF_STAMPS = $(SYNTH_DIR)/inputs.sha $(FLOORPLAN_DIR)/inputs.sha $(PLACE_DIR)/inputs.sha \
	$(CTS_DIR)/inputs.sha $(ROUTE_DIR)/groute.sha $(ROUTE_DIR)/route.sha $(FINAL_DIR)/inputs.sha \
	$(RELEASE_STAMPS)

.PHONY: handoff handoff-ir-source
handoff-ir-source:
	@python3 scripts/ir_report.py --signoff-out $(SIGNOFF_OUT) --rails $(HANDOFF_RAILS) --top $(TOP) > /dev/null \
	    || python3 scripts/ir_report.py --signoff-out $(SIGNOFF_OUT) --rails $(HANDOFF_RAILS) --top $(TOP)

handoff: handoff-ir-source $(RELEASE_VIEWS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/timing

	# layout, abstract, netlist and parasitics
	cp $(RELEASE_FINAL_DIR)/$(TOP).def $(RELEASE_FINAL_DIR)/$(TOP).odb $(RELEASE_FINAL_DIR)/$(TOP).gds $(HANDOFF_DIR)/
	cp $(RELEASE_VIEWS_DIR)/$(TOP).lef $(RELEASE_VIEWS_DIR)/$(TOP).v $(RELEASE_ROUTE_DIR)/$(TOP).spef $(HANDOFF_DIR)/
	for mode in $(VIEW_MODES); do \
	    cp $(RELEASE_VIEWS_DIR)/$(TOP)_$$mode.sdc $(HANDOFF_DIR)/ || exit 1; \
	    for corner in $(VIEW_CORNERS); do cp $(RELEASE_VIEWS_DIR)/$(TOP)_$${mode}_$$corner.lib $(HANDOFF_DIR)/ || exit 1; done; \
	done

	# constraints read alone
	@status=0; \
	for mode in $(VIEW_MODES); do \
	    log=$(HANDOFF_DIR)/sdc_check_$$mode.log; \
	    FLOW_HOME=$(FLOW_HOME) CHECK_SDC=$(HANDOFF_DIR)/$(TOP)_$$mode.sdc CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	    $(SDC_CHECK_RUN) scripts/check_sdc.tcl > $$log 2>&1 || status=1; \
	    if grep -i -E '^(warning|error)' $$log; then status=1; fi; \
	    grep -E '^(READ|FAIL) ' $$log || { status=1; echo "FAIL $$mode: no verdict in $$log"; }; \
	done; \
	exit $$status

	# pin order, timing and IR
	python3 scripts/pin_order.py $(RELEASE_FINAL_DIR)/$(TOP).def --csv $(HANDOFF_DIR)/pin_order.csv \
	    --rst $(HANDOFF_DIR)/pin_order.rst --source "the final DEF" --command "make handoff"
	$(MAKE) --no-print-directory result-modes
	cp $(RESULT_DIR)/mode_results.txt $(HANDOFF_DIR)/timing/summary.txt
	cp $(RESULT_DIR)/timing_*.rpt $(HANDOFF_DIR)/timing/
	python3 scripts/ir_report.py --signoff-out $(SIGNOFF_OUT) --rails $(HANDOFF_RAILS) --top $(TOP) --out $(HANDOFF_DIR)

	# manifest
	python3 scripts/manifest.py --dir $(HANDOFF_DIR) --build $(BUILD) --signoff-out $(SIGNOFF_OUT) \
	    --stamps $(HANDOFF_STAMPS)
