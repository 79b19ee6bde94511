# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
TOP ?= nevara_wrp
BUILD ?= build
TOOL_THREADS ?= 4

# The file list comes from design.json once it is there.
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(wildcard constraints/*.sdc)

# SYNTHESIS
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_STAGES ?= $(SYNTH_DIR)/stages
SYNTH_SDC ?= constraints/flow.sdc

# The netlist is rebuilt when the content of its inputs changes, not their dates (content_stamp and
# FORCE are defined in the Makefile).
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SYNTH_STAGES=$(SYNTH_STAGES) SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_THREADS=$(TOOL_THREADS) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

.PHONY: synth synth-report
synth: $(SYNTH_NETLIST)

# Cell count, area and the worst setup path of each clock group in every mode, on the netlist
# without wires.
REPORT_MODES ?= func_120 func_90 scan_shift flow
synth-report: $(SYNTH_NETLIST)
	for mode in $(REPORT_MODES); do \
	    NETLIST=$(SYNTH_NETLIST) TOP=$(TOP) MODE_SDC=constraints/$$mode.sdc \
	    laypnr -threads $(TOOL_THREADS) -exit tools/netlist_report.tcl > $(SYNTH_DIR)/reports/$$mode.txt 2>&1 \
	        || { tail -20 $(SYNTH_DIR)/reports/$$mode.txt; exit 1; }; \
	    echo "== $$mode"; grep -v -E 'STA-1212|^\[INFO' $(SYNTH_DIR)/reports/$$mode.txt; \
	done

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so each job runs in the
# real folder behind build/ with its inputs in in/.
EQ_BUDGET_S ?= 3600
PLACE_NETLIST ?= $(BUILD)/place/$(TOP).place.v

.PHONY: equivalence-synth equivalence-place
equivalence-synth: $(SYNTH_NETLIST)
	EQ_TOP=$(TOP) EQ_SOURCES="$(RTL_FILES)" EQ_NETLIST=$(SYNTH_NETLIST) EQ_STAGES=$(SYNTH_STAGES) \
	EQ_DIR=$(SYNTH_DIR)/eqcheck EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(TOOL_THREADS) \
	sh tools/eqcheck.sh

equivalence-place: $(PLACE_NETLIST)
	EQ_TOP=$(TOP) EQ_SOURCES="$(RTL_FILES)" EQ_NETLIST=$(PLACE_NETLIST) EQ_STAGES=$(SYNTH_STAGES) \
	EQ_DIR=$(BUILD)/place/eqcheck EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(TOOL_THREADS) \
	sh tools/eqcheck.sh

# PLACE AND ROUTE
# Runs one script of flow/ in the router and exits with its status.
PNR_RUN ?= laypnr -threads $(TOOL_THREADS) -exit
