include tools/tools.mk

# LAYOUT SETTINGS
NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/flow.sdc
FLOORPLAN_DIR ?= $(BUILD)/floorplan
PLACE_DIR ?= $(BUILD)/place
PLACE_MODES ?= func_120 func_90
PLACE_CORNERS ?= ss ff
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

FLOORPLAN_ODB := $(FLOORPLAN_DIR)/$(TOP).floorplan.odb
PLACE_ODB := $(PLACE_DIR)/$(TOP).place.odb
LAYOUT_ENV := FLOW_HOME=$(FLOW_HOME) NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) PLACE_DIR=$(PLACE_DIR)

FLOORPLAN_INPUTS := $(NETLIST) $(SDC_FILES) flow/settings.tcl flow/setup.tcl flow/floorplan.tcl \
	flow/macros.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(FLOORPLAN_DIR)/inputs.sha $(SDC_FILES) flow/settings.tcl flow/setup.tcl \
	flow/place.tcl flow/scan_stitch.tcl
REPORT_INPUTS := $(PLACE_DIR)/inputs.sha flow/report_place.tcl

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(FLOORPLAN_DIR)/inputs.sha: FORCE | $(NETLIST)
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(PLACE_DIR)/inputs.sha: FORCE | $(FLOORPLAN_ODB)
	$(call content_stamp,$(PLACE_INPUTS))

$(PLACE_DIR)/report.sha: FORCE | $(PLACE_ODB)
	$(call content_stamp,$(REPORT_INPUTS))

# STAGES
$(FLOORPLAN_ODB): $(FLOORPLAN_DIR)/inputs.sha
	$(LAYOUT_ENV) $(PNR_RUN) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -30 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	grep -E '^(OUTLINE|SCAN)' $(FLOORPLAN_DIR)/floorplan.log

$(PLACE_ODB): $(PLACE_DIR)/inputs.sha
	$(LAYOUT_ENV) $(PNR_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	cat $(PLACE_DIR)/scan_chains.rpt $(PLACE_DIR)/place.txt

$(PLACE_DIR)/summary.txt: $(PLACE_DIR)/report.sha
	for mode in $(PLACE_MODES); do \
	    for corner in $(PLACE_CORNERS); do \
	        $(LAYOUT_ENV) MODE=$$mode CORNER=$$corner MODE_SDC=constraints/$$mode.sdc \
	        $(PNR_RUN) flow/report_place.tcl > $(PLACE_DIR)/report_$${mode}_$$corner.log 2>&1 \
	            || { tail -30 $(PLACE_DIR)/report_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	{ cat $(FLOORPLAN_DIR)/floorplan.txt $(PLACE_DIR)/place.txt; \
	  for mode in $(PLACE_MODES); do for corner in $(PLACE_CORNERS); do \
	      sed "s/^/$${mode}_$${corner}_/" $(PLACE_DIR)/timing_$${mode}_$$corner.txt; done; done; \
	  cat $(PLACE_DIR)/scan_chains.rpt; } > $@
	cat $@

$(PLACE_DIR)/placed.png: $(PLACE_DIR)/report.sha flow/picture.tcl
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(PLACE_DIR)/$(TOP).place.def PICTURE_PNG=$@ \
	$(PICTURE_RUN) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

# The floorplan is held to the utilisation target, the placed design to everything else as well.
CHECK_FLOORPLAN_DEF ?= $(FLOORPLAN_DIR)/$(TOP).floorplan.def
CHECK_PLACE_DEF ?= $(PLACE_DIR)/$(TOP).place.def
check-floorplan: $(PLACE_ODB)
	FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=floorplan CHECK_DEF=$(CHECK_FLOORPLAN_DEF) \
	$(PNR_RUN) scripts/check_floorplan.tcl > $(FLOORPLAN_DIR)/check.log 2>&1 \
	    || { grep -E '^(FAIL|PASS|INFO)|passed' $(FLOORPLAN_DIR)/check.log; tail -5 $(FLOORPLAN_DIR)/check.log; exit 1; }
	grep -E '^(FAIL|INFO)|passed' $(FLOORPLAN_DIR)/check.log
	FLOW_HOME=$(FLOW_HOME) CHECK_STAGE=place CHECK_DEF=$(CHECK_PLACE_DEF) \
	$(PNR_RUN) scripts/check_floorplan.tcl > $(PLACE_DIR)/check.log 2>&1 \
	    || { grep -E '^(FAIL|PASS|INFO)|passed' $(PLACE_DIR)/check.log; tail -5 $(PLACE_DIR)/check.log; exit 1; }
	grep -E '^(FAIL|INFO)|passed' $(PLACE_DIR)/check.log

.PHONY: floorplan place place-report picture check-floorplan layout
floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB)
place-report: $(PLACE_DIR)/summary.txt
picture: $(PLACE_DIR)/placed.png
layout: place-report picture check-floorplan pulse-width

include scripts/checks.mk
include tools/checks.mk

# MODEL AND CASES
.PHONY: model-test cases model
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

model:
	sh model/murphi/run.sh

# SIGN-OFF
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: function early signoff
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

early: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACE_DIR)/$(TOP).place.def --out $(BUILD)/signoff/early

# LANDING CHECK
# The README's test command: model self-checks, the function checks, the flow through placement
# with the floorplan check, equivalence of the placed netlist and the early constraint check.
.PHONY: check
check: model-test function place-report check-floorplan pulse-width eqcheck-place early
