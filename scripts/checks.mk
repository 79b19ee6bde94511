# PROJECT CHECKS
# Include this file after tools/tools.mk, which sets BUILD, TOP and PNR_RUN, and before
# tools/checks.mk, which holds the simulation rules and reads the variables below.
CHECKS_DIR ?= $(BUILD)/checks

# PULSE WIDTH AT THE PIXEL MUX
# Give PULSE_SPEF to time a routed DEF with extracted parasitics.
PULSE_DEF ?= $(BUILD)/place/$(TOP).place.def
PULSE_SPEF ?=
PULSE_MODES ?= func_120 func_90
PULSE_CORNERS ?= ss ff
PULSE_DIR ?= $(CHECKS_DIR)/pulse_width

.PHONY: pulse-width
pulse-width: $(PULSE_DEF) scripts/pulse_width.tcl
	mkdir -p $(PULSE_DIR)
	@status=0; \
	for mode in $(PULSE_MODES); do \
	    for corner in $(PULSE_CORNERS); do \
	        log=$(PULSE_DIR)/$${mode}_$$corner.log; \
	        FLOW_HOME=$(FLOW_HOME) MODE=$$mode CORNER=$$corner MODE_SDC=constraints/$$mode.sdc \
	        PULSE_DEF=$(PULSE_DEF) PULSE_SPEF=$(PULSE_SPEF) \
	        $(PNR_RUN) scripts/pulse_width.tcl > $$log 2>&1 || status=1; \
	        rows=$$(grep -c "^PULSE $$mode " $$log); \
	        if [ "$$rows" -ne 2 ]; then status=1; tail -5 $$log; fi; \
	    done; \
	done; \
	{ grep -h '^PULSE mode' $(PULSE_DIR)/*.log | head -1; \
	  for mode in $(PULSE_MODES); do for corner in $(PULSE_CORNERS); do \
	      grep -h "^PULSE $$mode " $(PULSE_DIR)/$${mode}_$$corner.log; done; done; \
	  grep -h '^FAIL' $(PULSE_DIR)/*.log; } | sed 's/^PULSE //' > $(PULSE_DIR)/pulse_width.txt; \
	cat $(PULSE_DIR)/pulse_width.txt; \
	exit $$status

# CELL MODELS
# The kit models only the RVT cells. Each library file is copied once a threshold with the cell
# names changed, because the LVT and SLVT cells have the same functions.
CELL_MODEL_SOURCES := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODEL_DIR ?= $(CHECKS_DIR)/cells
CELL_MODEL_LIST := $(CELL_MODEL_DIR)/cells.f

$(CELL_MODEL_LIST): $(CELL_MODEL_SOURCES)
	test -n "$(CELL_MODEL_SOURCES)"
	rm -rf $(CELL_MODEL_DIR)
	mkdir -p $(CELL_MODEL_DIR)
	for source in $(CELL_MODEL_SOURCES); do \
	    for threshold in R L SL; do \
	        copy=$(CELL_MODEL_DIR)/$$(basename $$source .v)_$$threshold.v; \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $$source > $$copy; \
	        echo $$copy >> $@.new; \
	    done; \
	done
	mv $@.new $@

# SCAN CHAINS
# Lengths come from the stitching report, polarities from a trace of the netlist, which must find
# the same number of flops in every chain.
SCAN_NETLIST ?= $(BUILD)/place/$(TOP).place.v
SCAN_REPORT ?= $(BUILD)/place/scan_chains.rpt
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift

.PHONY: scan-chains
scan-chains: $(SCAN_NETLIST) $(SCAN_REPORT) scripts/scan_chains.py
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.f
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --plusargs $(SCAN_DIR)/chains.f > $(SCAN_DIR)/chains.txt \
	    || { cat $(SCAN_DIR)/chains.txt; exit 1; }
	cat $(SCAN_DIR)/chains.txt

# DELAY FILES
# One SDF a corner from the final database and its SPEF, for the rate-switch simulation with
# delays. Like the other checks it reads the layout that is there and never builds one.
SDF_LAYOUT ?= $(RELEASE_FINAL_DIR)/$(TOP).odb
SDF_SPEF ?= $(RELEASE_ROUTE_DIR)/$(TOP).spef
SDF_MODE ?= func_120
SDF_DIR ?= $(CHECKS_DIR)/sdf

$(SDF_DIR)/$(TOP)_%.sdf: scripts/write_sdf.tcl
	@test -f $(SDF_LAYOUT) -a -f $(SDF_SPEF) || { echo "FAIL no $(SDF_LAYOUT) or $(SDF_SPEF)"; exit 1; }
	mkdir -p $(SDF_DIR)
	FLOW_HOME=$(FLOW_HOME) CORNER=$* MODE_SDC=constraints/$(SDF_MODE).sdc SDF_LAYOUT=$(SDF_LAYOUT) \
	SDF_SPEF=$(SDF_SPEF) SDF_FILE=$@.new \
	$(PNR_RUN) scripts/write_sdf.tcl > $(SDF_DIR)/write_$*.log 2>&1 \
	    || { tail -20 $(SDF_DIR)/write_$*.log; exit 1; }
	mv $@.new $@

.PHONY: checks
checks: pulse-width reset-x scan-shift

# RASTER STOP
# The raster_stop run of the testbench presets the row counters inside the block through a wrapper
# top, which the sign-off bench does not allow, so it is built here on its own, with Verilator as the
# sign-off bench is. It runs from the project's root, where the bench finds its case files.
RASTER_STOP_DIR ?= $(CHECKS_DIR)/raster_stop
RASTER_STOP_THREADS ?= 4

.PHONY: raster-stop
raster-stop: $(RELEASE_DESIGN) $(wildcard tb/*.sv tb/*.svh) tests/raster_stop/raster_stop_tb.sv sim/asap7_cells.sv sim/fakeram7_256x256.sv
	rm -rf $(RASTER_STOP_DIR)
	mkdir -p $(RASTER_STOP_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j $(RASTER_STOP_THREADS) \
	    --Mdir $(RASTER_STOP_DIR)/obj --prefix Vbench --top-module raster_stop_tb -o bench \
	    --x-initial unique --x-assign unique -I$(RELEASE_TB_DIR) -Isim $(RELEASE_RTL_FILES) sim/asap7_cells.sv sim/fakeram7_256x256.sv \
	    $(RELEASE_TB_DIR)/nevara_wrp_tb.sv $(RELEASE_TESTS_DIR)/raster_stop/raster_stop_tb.sv > $(RASTER_STOP_DIR)/build.log 2>&1 \
	    || { tail -30 $(RASTER_STOP_DIR)/build.log; exit 1; }
	status=0; $(RASTER_STOP_DIR)/obj/bench +test=raster_stop > $(RASTER_STOP_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^(preset|check \[raster stop\]|BENCH|summary)' $(RASTER_STOP_DIR)/sim.log | head -20; \
	if [ $$status -ne 0 ]; then echo "FAIL raster_stop: bench exit status $$status"; exit 1; fi; \
	grep -q '^BENCH PASS' $(RASTER_STOP_DIR)/sim.log

# SCENARIO BENCHES
# Builds a testbench with Verilator, with the RTL assertions on, and runs each scenario as its own
# process (+scenario=NAME), JOBS at a time, each stopped at LIMIT seconds. A scenario passes on exit 0
# with a PASS verdict line of its own. Arguments: 1 verdict prefix of the log lines, 2 target name,
# 3 folder, 4 top module, 5 include folder, 6 RTL files, 7 testbench files, 8 scenarios, 9 jobs,
# 10 build threads, 11 time limit in seconds, 12 design named in the summary.
define scenario_bench
	@rm -rf $(3)
	@mkdir -p $(3)
	@start=$$(date +%s); \
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j $(10) --assert \
	    --Mdir $(3)/obj --prefix Vbench --top-module $(4) -o bench \
	    --x-initial unique --x-assign unique -I$(5) $(6) sim/asap7_cells.sv \
	    sim/fakeram7_256x256.sv $(7) > $(3)/build.log 2>&1 \
	    || { tail -30 $(3)/build.log; echo "FAIL $(2): the testbench does not build"; exit 1; }; \
	built=$$(date +%s); \
	echo $(8) | tr ' ' '\n' | xargs -P $(9) -I {} sh -c \
	    'cd $(3) && begin=$$(date +%s%N); \
	    timeout $(11) obj/bench +scenario={} > {}.log 2>&1; echo $$? > {}.status; \
	    echo $$(( ($$(date +%s%N) - begin) / 1000000 )) > {}.wall_ms'; \
	status=0; runs=0; passed=0; \
	for scenario in $(8); do \
	    runs=$$((runs + 1)); run=$(3)/$$scenario; \
	    code=$$(cat $$run.status 2>/dev/null); \
	    line=$$(grep -E "^$(1): (PASS|FAIL) $$scenario: " $$run.log 2>/dev/null | tail -1); \
	    case "$$code" in \
	        0) exit_text="exit 0" ;; \
	        124) exit_text="stopped at the limit of $(11) s" ;; \
	        "") exit_text="no exit status" ;; \
	        *) if [ $$code -gt 128 ]; then exit_text="killed by signal $$((code - 128))"; \
	           else exit_text="exit $$code"; fi ;; \
	    esac; \
	    if [ "$$code" = 0 ] && [ "$${line#$(1): PASS }" != "$$line" ]; then verdict=PASS; passed=$$((passed + 1)); \
	    else verdict=FAIL; status=1; fi; \
	    wall=$$(awk '{ printf "%.1f", $$1 / 1000 }' $$run.wall_ms 2>/dev/null); \
	    result=$$(echo "$$line" | sed "s/^$(1): [A-Z]* $$scenario: //"); \
	    echo "$$verdict $$scenario: $${result:-no verdict line}, $$exit_text, $${wall:-?} s"; \
	done; \
	if [ $$runs -eq 0 ]; then status=1; fi; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $(2): $$passed of $$runs scenarios pass, built in $$((built - start)) s, run in $$(( $$(date +%s) - built )) s, $(9) at a time, design $(12)"; \
	exit $$status
endef

# RING ROWS
# The ring_rows testbench follows the row held in each ring slot and judges every release, clamp and
# slice read against it. It reads signals inside the block, so it runs apart from the sign-off bench.
# stop_lag, by far the longest, starts first.
RING_ROWS_DIR ?= $(CHECKS_DIR)/ring_rows
RING_ROWS_SCENARIOS ?= stop_lag baseline late_depth free_run near_floor near_floor_lead10 wide_baseline \
	fast_bind reset_bind lag bind_exact_32
RING_ROWS_JOBS ?= 4
RING_ROWS_THREADS ?= 4
RING_ROWS_LIMIT_S ?= 300

.PHONY: ring-rows
ring-rows: $(RELEASE_DESIGN) tests/ring_rows/ring_rows_tb.sv tests/ring_rows/ring_rows_scenarios.svh tests/common/block_harness.svh \
	sim/asap7_cells.sv sim/fakeram7_256x256.sv
	$(call scenario_bench,ring_rows,ring-rows,$(RING_ROWS_DIR),ring_rows_tb,tests/ring_rows,$(RELEASE_RTL_FILES),tests/ring_rows/ring_rows_tb.sv,$(RING_ROWS_SCENARIOS),$(RING_ROWS_JOBS),$(RING_ROWS_THREADS),$(RING_ROWS_LIMIT_S),$(RELEASE_DESIGN))

# PORT FAULTS
# The port_faults testbench drives and reads only the block's ports. PORT_FAULTS_RTL_FILES names
# another RTL file list to run the same bench against, for example release 1.1's sources, which make
# eco-src writes to build/eco/src at release 1.1's commit.
PORT_FAULTS_DIR ?= $(CHECKS_DIR)/port_faults
PORT_FAULTS_RTL_FILES ?= $(RELEASE_RTL_FILES)
PORT_FAULTS_SCENARIOS ?= core_reset_copy late_pose_recovery bind_no_camera all_late_waiting fill_mid_frame
PORT_FAULTS_JOBS ?= 4
PORT_FAULTS_THREADS ?= 4
PORT_FAULTS_LIMIT_S ?= 120

.PHONY: port-faults
port-faults: $(RELEASE_DESIGN) tests/port_faults/port_faults_tb.sv tests/port_faults/port_faults_scenarios.svh tests/common/block_harness.svh \
	sim/asap7_cells.sv sim/fakeram7_256x256.sv
	@test -n "$(strip $(PORT_FAULTS_RTL_FILES))" || { echo "FAIL port-faults: no RTL files"; exit 1; }
	$(call scenario_bench,port_faults,port-faults,$(PORT_FAULTS_DIR),port_faults_tb,tests/port_faults,$(PORT_FAULTS_RTL_FILES),tests/port_faults/port_faults_tb.sv,$(PORT_FAULTS_SCENARIOS),$(PORT_FAULTS_JOBS),$(PORT_FAULTS_THREADS),$(PORT_FAULTS_LIMIT_S),$(sort $(dir $(PORT_FAULTS_RTL_FILES))))
