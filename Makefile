include tools/tools.mk

# RELEASE
# Release 1.2 is laid out from the sources as they stand. Releases 1.0 and 1.1 are built by make at
# their own commits (README, Releases). Release 1.1's ECO patches and scripts (eco/, scripts/eco.mk)
# run at that commit and are not part of this build.
CTS_DIR ?= $(BUILD)/cts
ROUTE_DIR ?= $(BUILD)/route
FINAL_DIR ?= $(BUILD)/final
VIEWS_DIR ?= $(BUILD)/views
RELEASE_DESIGN = design.json
RELEASE_RTL_FILES = $(RTL_FILES)
RELEASE_TB_DIR = tb
RELEASE_SYNTH_NETLIST = $(SYNTH_NETLIST)
RELEASE_ROUTE_DIR = $(ROUTE_DIR)
RELEASE_FINAL_DIR = $(FINAL_DIR)
RELEASE_VIEWS_DIR = $(VIEWS_DIR)
RELEASE_LAYOUT = final views previous-layout
RELEASE_VIEWS = views
RELEASE_SCAN_NETLIST = $(BUILD)/place/$(TOP).place.v
RELEASE_TESTS_DIR = tests
RELEASE_CHECKS = bench-4state assertion-faults ring-rows port-faults
RELEASE_STAMPS =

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
# rewritten only when they differ. The new list takes the shell's process number, so that two makes
# never share it.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(1) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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

# The simulator checks read the release's sources and layout.
SCAN_NETLIST ?= $(RELEASE_SCAN_NETLIST)
BENCH_4STATE_DESIGN ?= $(RELEASE_DESIGN)
RESET_X_RTL ?= $(RELEASE_RTL_FILES)
RESET_X_NETLIST ?= $(RELEASE_SYNTH_NETLIST)
RATE_SWITCH_NETLIST ?= $(RELEASE_FINAL_DIR)/$(TOP).v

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
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function early signoff
function: $(RELEASE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

early: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACE_DIR)/$(TOP).place.def --out $(BUILD)/signoff/early

# LANDING CHECK
# The README's test command: model self-checks, the four-state runs, assertion faults, ring-row and
# port-fault scenarios, the function checks, the flow through placement with the floorplan check,
# equivalence of the placed netlist and the early constraint check. The pin-order script is tried on
# its own small cases first.
.PHONY: check
check: model-test pose-drain pin-order-test bench-4state assertion-faults ring-rows port-faults function \
	place-report check-floorplan pulse-width equivalence-place early

# SOURCE COPY
# The assertion faults are planted in copies of the sources, which this copy seeds.
SOURCE_COPY ?= $(BUILD)/src
SOURCE_INPUTS := design.json scripts/eco_src.py $(shell find rtl tb sim tests/cases -type f | sort)

$(SOURCE_COPY).sha: FORCE
	$(call content_stamp,$(SOURCE_INPUTS))

$(SOURCE_COPY)/design.json: $(SOURCE_COPY).sha
	python3 scripts/eco_src.py --out $(SOURCE_COPY)

# RELEASE 1.1 LAYOUT
# Release 1.2 keeps release 1.1's ports, pins, pin order and outline, and the frozen check of the
# sign-off run compares it with release 1.1's final DEF. That layout is built by make at the commit
# at which release 1.1 was signed off, from an export of the repository in a folder of its own.
PREVIOUS_COMMIT ?= 31cdd4e
PREVIOUS_DIR ?= $(BUILD)/release_1_1
PREVIOUS_DEF := $(PREVIOUS_DIR)/build/eco/final/$(TOP).def

$(PREVIOUS_DEF):
	rm -rf $(PREVIOUS_DIR)
	mkdir -p $(PREVIOUS_DIR)
	git archive $(PREVIOUS_COMMIT) | tar -x -C $(PREVIOUS_DIR)
	$(MAKE) -C $(PREVIOUS_DIR) eco-layout > $(PREVIOUS_DIR).log 2>&1 || { tail -30 $(PREVIOUS_DIR).log; exit 1; }

.PHONY: previous-layout
previous-layout: $(PREVIOUS_DEF)

# CLOCK TREE AND ROUTING
STAGE_MODES ?= func_120 func_90 scan_shift
STAGE_CORNERS ?= ss ff
GDS_RUN ?= klayout -zz

CTS_ODB := $(CTS_DIR)/$(TOP).cts.odb
GROUTE_ODB := $(ROUTE_DIR)/$(TOP).groute.odb
ROUTE_ODB := $(ROUTE_DIR)/$(TOP).route.odb
FINAL_ODB := $(FINAL_DIR)/$(TOP).odb
ROUTE_ENV := $(LAYOUT_ENV) CTS_DIR=$(CTS_DIR) ROUTE_DIR=$(ROUTE_DIR) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR)

CTS_INPUTS := $(PLACE_DIR)/inputs.sha $(SDC_FILES) flow/settings.tcl flow/setup.tcl flow/cts.tcl \
	flow/cts_repair.tcl
GROUTE_INPUTS := $(CTS_DIR)/inputs.sha flow/settings.tcl flow/setup.tcl flow/groute.tcl
ROUTE_INPUTS := $(ROUTE_DIR)/groute.sha flow/settings.tcl flow/droute.tcl
FINAL_INPUTS := $(ROUTE_DIR)/route.sha flow/settings.tcl flow/finish.tcl flow/merge_gds.py

$(CTS_DIR)/inputs.sha: FORCE | $(PLACE_ODB)
	$(call content_stamp,$(CTS_INPUTS))

$(ROUTE_DIR)/groute.sha: FORCE | $(CTS_ODB)
	$(call content_stamp,$(GROUTE_INPUTS))

$(ROUTE_DIR)/route.sha: FORCE | $(GROUTE_ODB)
	$(call content_stamp,$(ROUTE_INPUTS))

$(FINAL_DIR)/inputs.sha: FORCE | $(ROUTE_ODB)
	$(call content_stamp,$(FINAL_INPUTS))

# Timing of one stage's database in every mode at both corners, one session each.
# $(1) stage folder, $(2) stage name, $(3) SPEF or nothing
define stage_timing
	for mode in $(STAGE_MODES); do \
	    for corner in $(STAGE_CORNERS); do \
	        $(ROUTE_ENV) MODE=$$mode CORNER=$$corner MODE_SDC=constraints/$$mode.sdc STAGE=$(2) \
	        STAGE_DIR=$(1) STAGE_SPEF=$(3) \
	        $(PNR_RUN) flow/report_stage.tcl > $(1)/report_$${mode}_$$corner.log 2>&1 \
	            || { tail -30 $(1)/report_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
endef

# Skew and insertion by domain; every miss is printed and fails the rule at its end.
# $(1) stage folder, $(2) layout, $(3) SPEF or nothing
define clock_figures
	status=0; \
	for mode in $(STAGE_MODES); do \
	    for corner in $(STAGE_CORNERS); do \
	        log=$(1)/clock_$${mode}_$$corner.log; \
	        FLOW_HOME=$(FLOW_HOME) MODE=$$mode CORNER=$$corner MODE_SDC=constraints/$$mode.sdc \
	        CLOCK_LAYOUT=$(2) CLOCK_SPEF=$(3) \
	        $(PNR_RUN) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	        grep -q -E '^(PASS|FAIL) ' $$log || { status=1; tail -5 $$log; }; \
	    done; \
	done; \
	grep -h -E '^(CLOCK|SRAM|FAIL) ' $(1)/clock_*.log > $(1)/clocks.txt; \
	cat $(1)/clocks.txt; \
	exit $$status
endef

# STAGES
$(CTS_ODB): $(CTS_DIR)/inputs.sha
	$(ROUTE_ENV) $(PNR_RUN) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	    || { tail -30 $(CTS_DIR)/cts.log; exit 1; }
	grep -E '^CTS ' $(CTS_DIR)/cts.log
	$(ROUTE_ENV) $(PNR_RUN) flow/cts_repair.tcl > $(CTS_DIR)/cts_repair.log 2>&1 \
	    || { tail -30 $(CTS_DIR)/cts_repair.log; exit 1; }

$(CTS_DIR)/summary.txt: $(CTS_ODB)
	$(call stage_timing,$(CTS_DIR),cts,)
	{ cat $(CTS_DIR)/cts.txt; \
	  for mode in $(STAGE_MODES); do for corner in $(STAGE_CORNERS); do \
	      sed "s/^/$${mode}_$${corner}_/" $(CTS_DIR)/timing_$${mode}_$$corner.txt; done; done; } > $@
	cat $@

$(GROUTE_ODB): $(ROUTE_DIR)/groute.sha
	$(ROUTE_ENV) $(PNR_RUN) flow/groute.tcl > $(ROUTE_DIR)/groute.log 2>&1 \
	    || { tail -30 $(ROUTE_DIR)/groute.log; exit 1; }
	python3 scripts/congestion_map.py $(ROUTE_DIR)/$(TOP).guide $(ROUTE_DIR)/congestion.png 1000 \
	    | tee $(ROUTE_DIR)/congestion.txt
	grep -E 'GRT-9038|GRT-9011' $(ROUTE_DIR)/groute.log | tail -2
	cat $(ROUTE_DIR)/groute.txt

$(ROUTE_ODB): $(ROUTE_DIR)/route.sha
	$(ROUTE_ENV) $(PNR_RUN) flow/droute.tcl > $(ROUTE_DIR)/droute.log 2>&1 \
	    || { tail -30 $(ROUTE_DIR)/droute.log; exit 1; }
	cat $(ROUTE_DIR)/route.txt

$(ROUTE_DIR)/summary.txt: $(ROUTE_ODB)
	$(call stage_timing,$(ROUTE_DIR),route,$(ROUTE_DIR)/$(TOP).spef)
	{ cat $(ROUTE_DIR)/route.txt; \
	  for mode in $(STAGE_MODES); do for corner in $(STAGE_CORNERS); do \
	      sed "s/^/$${mode}_$${corner}_/" $(ROUTE_DIR)/timing_$${mode}_$$corner.txt; done; done; } > $@
	cat $@

$(FINAL_ODB): $(FINAL_DIR)/inputs.sha
	$(ROUTE_ENV) $(PNR_RUN) flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 \
	    || { tail -30 $(FINAL_DIR)/finish.log; exit 1; }
	cd $(FINAL_DIR) && FLOW_HOME=$(FLOW_HOME) MERGE_DEF=$(TOP).def MERGE_GDS=$(TOP).gds \
	$(GDS_RUN) -r $(CURDIR)/flow/merge_gds.py > merge_gds.log 2>&1 \
	    || { tail -20 merge_gds.log; exit 1; }
	cat $(FINAL_DIR)/final.txt

# Hand-off views: Liberty for every mode at each corner and every mode's constraints as read, each in
# a session of its own from copies of the constraints without set_driving_cell, then the abstract,
# the netlist, the SPEF and the GDS. The driver lines are kept apart for the written constraints.
VIEW_MODES ?= func_120 func_90 scan_shift
VIEW_CORNERS ?= ss tt ff
# $(1) final folder, $(2) route folder, $(3) views folder
define write_views
	rm -rf $(3)/sdc
	mkdir -p $(3)/sdc
	for file in $(SDC_FILES); do sed '/set_driving_cell/d' $$file > $(3)/sdc/$$(basename $$file); done
	cat $(SDC_FILES) | grep '^set_driving_cell' | sort -u > $(3)/sdc/drivers.sdc
	test -s $(3)/sdc/drivers.sdc
	rm -f $(3)/*.lib $(3)/*.sdc
	for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        FLOW_HOME=$(FLOW_HOME) MODE=$$mode CORNER=$$corner VIEW_CORNERS="$(VIEW_CORNERS)" \
	        FINAL_DIR=$(1) ROUTE_DIR=$(2) VIEWS_DIR=$(3) \
	        $(PNR_RUN) flow/views.tcl > $(3)/views_$${mode}_$$corner.log 2>&1 \
	            || { tail -30 $(3)/views_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	cp $(2)/$(TOP).spef $(1)/$(TOP).gds $(3)/
	ls -l $(3) | tee $(3)/views.txt
endef

$(VIEWS_DIR)/views.txt: $(FINAL_ODB) flow/views.tcl $(SDC_FILES)
	$(call write_views,$(FINAL_DIR),$(ROUTE_DIR),$(VIEWS_DIR))

$(ROUTE_DIR)/routed.png: $(ROUTE_ODB) flow/picture.tcl
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(ROUTE_DIR)/$(TOP).route.def PICTURE_PNG=$@ \
	$(PICTURE_RUN) flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/picture.log; exit 1; }

.PHONY: cts groute route final views clock-report route-picture
cts: $(CTS_DIR)/summary.txt
groute: $(GROUTE_ODB)
route: $(ROUTE_DIR)/summary.txt
final: $(FINAL_ODB)
views: $(VIEWS_DIR)/views.txt
route-picture: $(ROUTE_DIR)/routed.png

# Clock figures of the latest stage that has been built: routed with its SPEF, else the tree.
# It builds nothing, so that a report never starts the flow over.
clock-report:
	@if [ -f $(RELEASE_ROUTE_DIR)/$(TOP).spef ]; then \
	    $(call clock_figures,$(RELEASE_ROUTE_DIR),$(RELEASE_ROUTE_DIR)/$(TOP).route.odb,$(RELEASE_ROUTE_DIR)/$(TOP).spef); \
	elif [ -f $(CTS_ODB) ]; then \
	    $(call clock_figures,$(CTS_DIR),$(CTS_ODB),); \
	else \
	    echo "FAIL no clock tree database, run make cts first"; exit 1; \
	fi

include scripts/signoff.mk
include scripts/handoff.mk
