# PROJECT SIGN-OFF CHECKS
# Include this file at the end of the Makefile, which sets the stage folders, SIGNOFF_CONFIG and
# SIGNOFF_JOBS. Only the signoff rule builds the layout. The checks read what is there, so that a
# check never starts the flow over.

# SLVT SHARE
VT_SHARE_DEF ?= $(RELEASE_FINAL_DIR)/$(TOP).def
VT_SHARE_LIMIT ?= 25
VT_SHARE_DIR ?= $(CHECKS_DIR)/vt_share

.PHONY: vt-share
vt-share:
	mkdir -p $(VT_SHARE_DIR)
	@status=0; \
	python3 scripts/vt_share.py --limit $(VT_SHARE_LIMIT) $(VT_SHARE_DEF) > $(VT_SHARE_DIR)/vt_share.txt 2>&1 \
	    || status=1; \
	cat $(VT_SHARE_DIR)/vt_share.txt; \
	exit $$status

# ONE LAYOUT FOR ALL MODES
# Each mode is read in a session of its own at one corner. A file left from an earlier run is
# removed first, so that a session that dies leaves no file and the comparison fails.
MODE_TREE_FUNCTIONAL ?= func_120 func_90
MODE_TREE_SHIFT ?= scan_shift
MODE_TREE_CORNER ?= ss
MODE_TREE_LAYOUT ?= $(RELEASE_ROUTE_DIR)/$(TOP).route.odb
MODE_TREE_SPEF ?= $(RELEASE_ROUTE_DIR)/$(TOP).spef
MODE_TREE_DIR ?= $(CHECKS_DIR)/mode_trees

.PHONY: mode-trees
mode-trees:
	mkdir -p $(MODE_TREE_DIR)
	@status=0; \
	for mode in $(MODE_TREE_FUNCTIONAL) $(MODE_TREE_SHIFT); do \
	    rm -f $(MODE_TREE_DIR)/$$mode.txt; \
	    FLOW_HOME=$(FLOW_HOME) MODE=$$mode CORNER=$(MODE_TREE_CORNER) MODE_SDC=constraints/$$mode.sdc \
	    CLOCK_LAYOUT=$(MODE_TREE_LAYOUT) CLOCK_SPEF=$(MODE_TREE_SPEF) TREE_FILE=$(MODE_TREE_DIR)/$$mode.txt \
	    $(PNR_RUN) scripts/mode_trees.tcl > $(MODE_TREE_DIR)/$$mode.log 2>&1 \
	        || { status=1; tail -5 $(MODE_TREE_DIR)/$$mode.log; }; \
	    grep -h '^TREES ' $(MODE_TREE_DIR)/$$mode.log; \
	done; \
	python3 scripts/mode_trees.py --dir $(MODE_TREE_DIR) --functional $(MODE_TREE_FUNCTIONAL) \
	    --shift $(MODE_TREE_SHIFT) > $(MODE_TREE_DIR)/mode_trees.txt 2>&1 || status=1; \
	cat $(MODE_TREE_DIR)/mode_trees.txt; \
	exit $$status

# RESULTS BY MODE AND CORNER
# Setup, hold and the pixel clock's pulse width of the routed database in every mode at SS, TT and
# FF, one session each, with the derates of the mode SDC as sign-off reads them, and the check that
# one set of trees serves every mode. A figure that is missing or negative fails the rule.
RESULT_MODES ?= func_120 func_90 scan_shift
RESULT_CORNERS ?= ss tt ff
RESULT_LAYOUT ?= $(RELEASE_FINAL_DIR)/$(TOP).odb
RESULT_SPEF ?= $(RELEASE_ROUTE_DIR)/$(TOP).spef
RESULT_DIR ?= $(CHECKS_DIR)/mode_results

.PHONY: result-modes
result-modes:
	@test -f $(RESULT_LAYOUT) -a -f $(RESULT_SPEF) || { echo "FAIL no $(RESULT_LAYOUT) or $(RESULT_SPEF)"; exit 1; }
	@mkdir -p $(RESULT_DIR)
	@rm -f $(RESULT_DIR)/*.log $(RESULT_DIR)/*.rpt $(RESULT_DIR)/mode_results.txt
	@status=0; \
	for mode in $(RESULT_MODES); do \
	    for corner in $(RESULT_CORNERS); do \
	        log=$(RESULT_DIR)/$${mode}_$$corner.log; \
	        FLOW_HOME=$(FLOW_HOME) MODE=$$mode CORNER=$$corner MODE_SDC=constraints/$$mode.sdc \
	        RESULT_DIR=$(RESULT_DIR) RESULT_LAYOUT=$(RESULT_LAYOUT) RESULT_SPEF=$(RESULT_SPEF) \
	        $(PNR_RUN) scripts/mode_results.tcl > $$log 2>&1 || { status=1; tail -3 $$log; }; \
	    done; \
	done; \
	$(MAKE) --no-print-directory mode-trees > $(RESULT_DIR)/mode_trees.log 2>&1; \
	trees=$$(grep -h -E '^(PASS|FAIL)' $(MODE_TREE_DIR)/mode_trees.txt 2>/dev/null | tail -1); \
	grep -q '^PASS' $(MODE_TREE_DIR)/mode_trees.txt 2>/dev/null && ! grep -q '^FAIL' $(RESULT_DIR)/mode_trees.log \
	    || trees="FAIL $${trees:-no verdict, see $(RESULT_DIR)/mode_trees.log}"; \
	python3 scripts/mode_results.py --modes $(RESULT_MODES) --corners $(RESULT_CORNERS) --trees "$$trees" \
	    $(foreach mode,$(RESULT_MODES),$(foreach corner,$(RESULT_CORNERS),$(RESULT_DIR)/$(mode)_$(corner).log)) \
	    > $(RESULT_DIR)/mode_results.txt || status=1; \
	cat $(RESULT_DIR)/mode_results.txt; \
	exit $$status

# OWN CHECKS
# Every check runs in a make of its own, whatever the earlier ones gave, and the rule fails at the
# end if any of them failed. The pulse width is taken on the routed layout with its SPEF.
OWN_CHECKS ?= scan-shift reset-x pose-drain raster-stop clock-report check-floorplan pulse-width vt-share mode-trees rate-switch \
	rate-switch-sdf result-modes $(RELEASE_CHECKS)
OWN_CHECKS_DIR ?= $(CHECKS_DIR)/own_checks
OWN_PULSE_DEF ?= $(RELEASE_ROUTE_DIR)/$(TOP).route.def
OWN_PULSE_SPEF ?= $(RELEASE_ROUTE_DIR)/$(TOP).spef

# Only the line that calls make runs under make -n, so the verdicts are kept in files of their own
# and the summary is written by the lines after it.
.PHONY: own-checks
own-checks:
	@rm -f $(OWN_CHECKS_DIR)/summary.txt $(OWN_CHECKS_DIR)/*.verdict
	@mkdir -p $(OWN_CHECKS_DIR); \
	for check in $(OWN_CHECKS); do \
	    log=$(OWN_CHECKS_DIR)/$$check.log; \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check PULSE_DEF=$(OWN_PULSE_DEF) PULSE_SPEF=$(OWN_PULSE_SPEF) \
	        > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	    last=$$(grep -E '^(PASS|FAIL)|^[a-z_]+: (PASS|FAIL)' $$log | tail -1 | cut -c1-100); \
	    printf '%s %-16s %s\n' $$verdict $$check "$${last:-see $$log}" \
	        > $(OWN_CHECKS_DIR)/$$check.verdict; \
	done
	@for check in $(OWN_CHECKS); do \
	    cat $(OWN_CHECKS_DIR)/$$check.verdict 2>/dev/null || echo "FAIL $$check gave no verdict"; \
	done > $(OWN_CHECKS_DIR)/summary.txt
	@cat $(OWN_CHECKS_DIR)/summary.txt
	@! grep -q '^FAIL' $(OWN_CHECKS_DIR)/summary.txt

# FEED POINTS
# The sign-off configuration's IR feed points are generated from the final DEF and committed. This
# rule writes them again from the layout that is there; git then shows whether the grid moved them.
FEED_PITCH ?= 43.2
FEED_DEF ?= $(RELEASE_FINAL_DIR)/$(TOP).def

.PHONY: feed-points
feed-points:
	python3 scripts/power_sources.py --def $(FEED_DEF) --pitch $(FEED_PITCH) --out signoff/power_sources.toml

# PIN ORDER
# The table in the integration notes is generated from a layout and committed; this rule writes it
# again from the layout that is there, and git then shows whether a pin moved.
PIN_ORDER_DEF ?= $(RELEASE_FINAL_DIR)/$(TOP).def
PIN_ORDER_DIR ?= $(CHECKS_DIR)/pin_order
PIN_ORDER_SOURCE ?= the final DEF

.PHONY: pin-order pin-order-doc
pin-order:
	mkdir -p $(PIN_ORDER_DIR)
	python3 scripts/pin_order.py $(PIN_ORDER_DEF) --csv $(PIN_ORDER_DIR)/pin_order.csv \
	    --rst $(PIN_ORDER_DIR)/pin_order.rst --source "$(PIN_ORDER_SOURCE)"

pin-order-doc:
	mkdir -p $(PIN_ORDER_DIR)
	python3 scripts/pin_order.py $(PIN_ORDER_DEF) --csv $(PIN_ORDER_DIR)/pin_order.csv \
	    --rst doc/pin_order.rst --source "$(PIN_ORDER_SOURCE)" --command "make pin-order-doc"

# The script must pass a small notched outline and fail on a DEF without pins and on a pin off
# every edge.
.PHONY: pin-order-test
pin-order-test:
	mkdir -p $(PIN_ORDER_DIR)/test
	python3 scripts/pin_order.py tests/cases/pin_order_good.def --csv $(PIN_ORDER_DIR)/test/good.csv \
	    --rst $(PIN_ORDER_DIR)/test/good.rst
	for case in no_pins off_edge; do \
	    if python3 scripts/pin_order.py tests/cases/pin_order_$$case.def --csv $(PIN_ORDER_DIR)/test/$$case.csv \
	        --rst $(PIN_ORDER_DIR)/test/$$case.rst; then echo "FAIL pin order passed $$case"; exit 1; fi; \
	done
	@echo "PASS pin order test: one outline read, two bad inputs refused"

# SIGN-OFF
# The sign-off command, the project's own checks and the hand-off folder all run before the rule
# gives its verdict.
# Only SIGNOFF PASS counts: an open item fails the rule as well.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_FLAGS ?=
SIGNOFF_SUMMARY ?= $(CHECKS_DIR)/signoff.txt

.PHONY: signoff
signoff: $(RELEASE_LAYOUT)
	@mkdir -p $(dir $(SIGNOFF_SUMMARY)) $(dir $(SIGNOFF_OUT))
	@rm -f $(SIGNOFF_SUMMARY)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) | tee $(SIGNOFF_OUT).log; \
	verdict=$$(tail -1 $(SIGNOFF_OUT).log); \
	case "$$verdict" in \
	    "SIGNOFF PASS"*) echo "PASS sign-off command: $$verdict" ;; \
	    *) echo "FAIL sign-off command: $${verdict:-no verdict}, report in $(SIGNOFF_OUT)" ;; \
	esac >> $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory own-checks \
	    && echo "PASS own checks, summary in $(OWN_CHECKS_DIR)/summary.txt" >> $(SIGNOFF_SUMMARY) \
	    || echo "FAIL own checks, summary in $(OWN_CHECKS_DIR)/summary.txt" >> $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory handoff SIGNOFF_OUT=$(SIGNOFF_OUT) > $(CHECKS_DIR)/handoff.log 2>&1 \
	    && echo "PASS hand-off folder $(HANDOFF_DIR), log in $(CHECKS_DIR)/handoff.log" >> $(SIGNOFF_SUMMARY) \
	    || echo "FAIL hand-off folder, log in $(CHECKS_DIR)/handoff.log" >> $(SIGNOFF_SUMMARY)
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)
