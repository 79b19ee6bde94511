# ECO
# The copied cells of an ECO patch are mapped again by the synthesis script, for the delays that the
# layout gives at the patch's ports. $(1) folder with cone.v and cone.sdc.
define eco_cone_synthesis
	rm -rf $(1)/cone_stages
	SYNTH_TOP=eco_cone SYNTH_SOURCES=$(1)/cone.v SYNTH_SDC=$(1)/cone.sdc SYNTH_NETLIST=$(1)/cone.mapped.v \
	SYNTH_STAGES=$(1)/cone_stages SYNTH_REPORTS=$(1)/cone_reports SYNTH_THREADS=$(TOOL_THREADS) \
	gatesyn --run-record $(1)/cone_run.json tools/synth.tcl > $(1)/cone_synth.log 2>&1 \
	    || { tail -20 $(1)/cone_synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(1)/cone_synth.log
endef

# Router settings for the ECO's repair, sourced by flow/eco_route.tcl.
ECO_REPAIR_HOOK ?= tools/eco_repair.tcl

# The final netlist of the ECO layout against the patched RTL, with the new synthesis's stages as
# hints.
.PHONY: eco-equivalence
eco-equivalence: eco-layout
	EQ_TOP=$(TOP) EQ_SOURCES="$(ECO_RTL_FILES)" EQ_NETLIST=$(ECO_FINAL_DIR)/$(TOP).v EQ_STAGES=$(ECO_SYNTH_DIR)/stages \
	EQ_DIR=$(ECO_DIR)/eqcheck EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(TOOL_THREADS) \
	sh tools/eqcheck.sh
