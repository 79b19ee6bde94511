# FUNCTIONAL ECO
# Include this file after scripts/handoff.mk. The ECO starts from the final routed database of the
# released layout, the netlist written from it and its extraction, which the base flow builds from
# release 1.0's committed files when they are missing or their inputs changed. Its own stages write
# under $(ECO_DIR) only, with the base flow's file names, so that the project's checks read the
# result through the RELEASE_ folders of the Makefile.
include tools/eco.mk

ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).synth.v
ECO_START_ODB ?= $(FINAL_DIR)/$(TOP).odb
ECO_START_NETLIST ?= $(FINAL_DIR)/$(TOP).v
ECO_START_SPEF ?= $(ROUTE_DIR)/$(TOP).spef
ECO_START_ROUTE_DEF ?= $(ROUTE_DIR)/$(TOP).route.def
ECO_START_FINAL_DEF ?= $(FINAL_DIR)/$(TOP).def
ECO_PATCH_DIR ?= $(ECO_DIR)/patch
ECO_ROUTE_DIR ?= $(ECO_DIR)/route
ECO_FINAL_DIR ?= $(ECO_DIR)/final
ECO_VIEWS_DIR ?= $(ECO_DIR)/views
ECO_PREFIX ?= eco
ECO_CONE_MODE ?= func_120

ECO_PATCH := $(ECO_PATCH_DIR)/patch.tcl
ECO_ROUTE_ODB := $(ECO_ROUTE_DIR)/$(TOP).route.odb
ECO_FINAL_ODB := $(ECO_FINAL_DIR)/$(TOP).odb
ECO_FIGURES := $(ECO_DIR)/figures.txt
ECO_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(FLOW_SDC) ECO_START_ODB=$(ECO_START_ODB) ECO_START_SPEF=$(ECO_START_SPEF)

# NETLIST DIFFERENCE
# Both netlists are simulated at the slow corner's cell functions. Scan is compared in mission mode,
# and scan_out, which the RTL ties low and layout stitches, is left out.
ECO_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(wildcard $(ECO_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(ECO_LIBRARY_DIR)/fakeram7_256x256.lib
ECO_DIFF := python3 scripts/eco_diff.py --liberty $(ECO_LIBERTY) --top $(TOP) --old $(ECO_START_NETLIST) \
	--new $(ECO_SYNTH_NETLIST) --constant scan_en=0 --skip-port scan_out --prefix $(ECO_PREFIX)

ECO_PATCH_INPUTS := $(ECO_START_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_DIR)/inputs.sha scripts/eco_diff.py \
	flow/eco_cone.tcl flow/settings.tcl flow/setup.tcl tools/synth.tcl $(SDC_FILES)
ECO_ROUTE_INPUTS := $(ECO_PATCH_DIR)/inputs.sha $(ECO_PATCH) flow/eco_route.tcl $(ECO_REPAIR_HOOK)
ECO_FINAL_INPUTS := $(ECO_ROUTE_DIR)/inputs.sha flow/finish.tcl flow/merge_gds.py

$(ECO_PATCH_DIR)/inputs.sha: FORCE | eco-synth $(FINAL_ODB)
	$(call content_stamp,$(ECO_PATCH_INPUTS))

$(ECO_ROUTE_DIR)/inputs.sha: FORCE | $(ECO_PATCH)
	$(call content_stamp,$(ECO_ROUTE_INPUTS))

$(ECO_FINAL_DIR)/inputs.sha: FORCE | $(ECO_ROUTE_ODB)
	$(call content_stamp,$(ECO_FINAL_INPUTS))

# The copied cone is timed on the start layout and mapped again for those delays; the second pass
# puts the mapped cells in its place and checks the patch again on fresh patterns.
$(ECO_PATCH): $(ECO_PATCH_DIR)/inputs.sha
	@test -f $(ECO_START_ODB) -a -f $(ECO_START_SPEF) \
	    || { echo "FAIL no start layout $(ECO_START_ODB) or $(ECO_START_SPEF)"; exit 1; }
	$(ECO_DIFF) --cone-out $(ECO_PATCH_DIR)/cone.v --cone-ports $(ECO_PATCH_DIR)/cone_ports.tcl \
	    --patch $(ECO_PATCH_DIR)/copied.tcl --report $(ECO_PATCH_DIR)/copied.json > $(ECO_PATCH_DIR)/diff_copied.log 2>&1 \
	    || { tail -20 $(ECO_PATCH_DIR)/diff_copied.log; exit 1; }
	$(ECO_ENV) ECO_CONE_PORTS=$(ECO_PATCH_DIR)/cone_ports.tcl ECO_CONE_SDC=$(ECO_PATCH_DIR)/cone.sdc \
	ECO_CONE_MODE_SDC=constraints/$(ECO_CONE_MODE).sdc \
	$(PNR_RUN) flow/eco_cone.tcl > $(ECO_PATCH_DIR)/cone_timing.log 2>&1 \
	    || { tail -20 $(ECO_PATCH_DIR)/cone_timing.log; exit 1; }
	grep '^CONE' $(ECO_PATCH_DIR)/cone_timing.log
	$(call eco_cone_synthesis,$(ECO_PATCH_DIR))
	$(ECO_DIFF) --cone-out $(ECO_PATCH_DIR)/cone.v --cone-in $(ECO_PATCH_DIR)/cone.mapped.v \
	    --patch $@.new --report $(ECO_PATCH_DIR)/diff.json > $(ECO_PATCH_DIR)/diff.log 2>&1 \
	    || { tail -20 $(ECO_PATCH_DIR)/diff.log; exit 1; }
	grep '^eco_diff' $(ECO_PATCH_DIR)/diff.log
	mv $@.new $@

# LAYOUT
$(ECO_ROUTE_ODB): $(ECO_ROUTE_DIR)/inputs.sha
	$(ECO_ENV) ECO_PATCH=$(ECO_PATCH) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) ROUTE_DIR=$(ECO_ROUTE_DIR) \
	$(PNR_RUN) flow/eco_route.tcl > $(ECO_ROUTE_DIR)/eco_route.log 2>&1 \
	    || { tail -30 $(ECO_ROUTE_DIR)/eco_route.log; exit 1; }
	grep '^ECO' $(ECO_ROUTE_DIR)/eco_route.log

$(ECO_FINAL_ODB): $(ECO_FINAL_DIR)/inputs.sha
	FLOW_HOME=$(FLOW_HOME) ROUTE_DIR=$(ECO_ROUTE_DIR) FINAL_DIR=$(ECO_FINAL_DIR) \
	$(PNR_RUN) flow/finish.tcl > $(ECO_FINAL_DIR)/finish.log 2>&1 \
	    || { tail -30 $(ECO_FINAL_DIR)/finish.log; exit 1; }
	cd $(ECO_FINAL_DIR) && FLOW_HOME=$(FLOW_HOME) MERGE_DEF=$(TOP).def MERGE_GDS=$(TOP).gds \
	$(GDS_RUN) -r $(CURDIR)/flow/merge_gds.py > merge_gds.log 2>&1 \
	    || { tail -20 merge_gds.log; exit 1; }
	cat $(ECO_FINAL_DIR)/final.txt

# FIGURES
# The start and ECO layouts compared by their DEFs: cells and nets added, removed, resized, moved
# and rerouted, and fill. A cell of the start layout that moved or changed master fails the rule.
$(ECO_FIGURES): $(ECO_FINAL_ODB) scripts/eco_figures.py
	python3 scripts/eco_figures.py --start-route $(ECO_START_ROUTE_DEF) --eco-route $(ECO_ROUTE_DIR)/$(TOP).route.def \
	    --start-final $(ECO_START_FINAL_DEF) --eco-final $(ECO_FINAL_DIR)/$(TOP).def --fill 'FILLER*' \
	    --touched $(ECO_ROUTE_DIR)/touched_nets.txt --stage $(ECO_ROUTE_DIR)/eco.txt \
	    --diff $(ECO_PATCH_DIR)/diff.json --out $@.new
	mv $@.new $@

# TIMING
$(ECO_ROUTE_DIR)/summary.txt: $(ECO_ROUTE_ODB)
	$(call stage_timing,$(ECO_ROUTE_DIR),route,$(ECO_ROUTE_DIR)/$(TOP).spef)
	{ cat $(ECO_ROUTE_DIR)/eco.txt; \
	  for mode in $(STAGE_MODES); do for corner in $(STAGE_CORNERS); do \
	      sed "s/^/$${mode}_$${corner}_/" $(ECO_ROUTE_DIR)/timing_$${mode}_$$corner.txt; done; done; } > $@
	cat $@

# VIEWS
$(ECO_VIEWS_DIR)/views.txt: $(ECO_FINAL_ODB) flow/views.tcl $(SDC_FILES)
	$(call write_views,$(ECO_FINAL_DIR),$(ECO_ROUTE_DIR),$(ECO_VIEWS_DIR))

.PHONY: eco-patch eco-layout eco-report eco-views
eco-patch: $(ECO_PATCH)
eco-layout: $(ECO_FIGURES)
eco-report: $(ECO_ROUTE_DIR)/summary.txt
eco-views: $(ECO_VIEWS_DIR)/views.txt

# PICTURES
# The routed ECO layout whole, and the area of the new cells with those cells highlighted.
$(ECO_ROUTE_DIR)/routed.png: $(ECO_ROUTE_ODB) flow/picture.tcl
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(ECO_ROUTE_DIR)/$(TOP).route.def PICTURE_PNG=$@ \
	$(PICTURE_RUN) flow/picture.tcl > $(ECO_ROUTE_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_ROUTE_DIR)/picture.log; exit 1; }

$(ECO_ROUTE_DIR)/eco_area.png: $(ECO_ROUTE_ODB) flow/eco_picture.tcl
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(ECO_ROUTE_DIR)/$(TOP).route.def PICTURE_PNG=$@ PICTURE_PREFIX=$(ECO_PREFIX)_ \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/eco_picture.tcl > $(ECO_ROUTE_DIR)/eco_picture.log 2>&1 \
	    || { tail -20 $(ECO_ROUTE_DIR)/eco_picture.log; exit 1; }
	grep '^PICTURE' $(ECO_ROUTE_DIR)/eco_picture.log

.PHONY: eco-pictures
eco-pictures: $(ECO_ROUTE_DIR)/routed.png $(ECO_ROUTE_DIR)/eco_area.png
