# PROJECT CHECKS IN THE SIMULATOR
CHECKS_DIR ?= $(BUILD)/checks
SIM_RUN ?= poppy sim --timescale 1ns/1ps --threads $(TOOL_THREADS)

# RESET FROM X
# Every flop and memory starts at X (four states, no random start), in the RTL and in the
# synthesised netlist with the kit's cell models.
RESET_X_RTL ?= $(RTL_FILES)
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_DIR ?= $(CHECKS_DIR)/reset_x
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv

.PHONY: reset-x reset-x-rtl reset-x-netlist
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(RESET_X_RTL) sim/asap7_cells.sv sim/fakeram7_256x256.sv $(RESET_X_BENCH)
	mkdir -p $(RESET_X_DIR)
	$(SIM_RUN) --top reset_x_tb $(RESET_X_RTL) sim/asap7_cells.sv sim/fakeram7_256x256.sv \
	    $(RESET_X_BENCH) > $(RESET_X_DIR)/rtl.log 2>&1 \
	    || { grep -E '^(reset_x|ERROR|FATAL)|error' $(RESET_X_DIR)/rtl.log | head -40; exit 1; }
	grep '^reset_x' $(RESET_X_DIR)/rtl.log
	grep -q '^reset_x: PASS' $(RESET_X_DIR)/rtl.log

reset-x-netlist: $(RESET_X_NETLIST) $(CELL_MODEL_LIST) sim/fakeram7_256x256.sv $(RESET_X_BENCH)
	mkdir -p $(RESET_X_DIR)
	$(SIM_RUN) -nospecify --top reset_x_tb $(RESET_X_NETLIST) -f $(CELL_MODEL_LIST) \
	    sim/fakeram7_256x256.sv $(RESET_X_BENCH) > $(RESET_X_DIR)/netlist.log 2>&1 \
	    || { grep -E '^(reset_x|ERROR|FATAL)|error' $(RESET_X_DIR)/netlist.log | head -40; exit 1; }
	grep '^reset_x' $(RESET_X_DIR)/netlist.log
	grep -q '^reset_x: PASS' $(RESET_X_DIR)/netlist.log

# SCAN SHIFT
.PHONY: scan-shift
scan-shift: scan-chains $(CELL_MODEL_LIST) sim/fakeram7_256x256.sv tests/scan_shift/scan_shift_tb.sv
	$(SIM_RUN) -nospecify --top scan_shift_tb -f $(SCAN_DIR)/chains.f $(SCAN_NETLIST) \
	    -f $(CELL_MODEL_LIST) sim/fakeram7_256x256.sv tests/scan_shift/scan_shift_tb.sv \
	    > $(SCAN_DIR)/sim.log 2>&1 \
	    || { grep -E '^(scan_shift|ERROR|FATAL)|error' $(SCAN_DIR)/sim.log | head -40; exit 1; }
	grep '^scan_shift' $(SCAN_DIR)/sim.log
	grep -q '^scan_shift: PASS' $(SCAN_DIR)/sim.log

# RATE SWITCH
# The simulator's run is cut off after RATE_SWITCH_LIMIT_S seconds of wall time, which the
# testbench's own watchdog cannot see if the simulation stops advancing.
RATE_SWITCH_NETLIST ?= $(BUILD)/final/$(TOP).v
RATE_SWITCH_DIR ?= $(CHECKS_DIR)/rate_switch
RATE_SWITCH_LIMIT_S ?= 3600

.PHONY: rate-switch
rate-switch: $(RATE_SWITCH_NETLIST) $(CELL_MODEL_LIST) sim/fakeram7_256x256.sv tests/rate_switch/rate_switch_tb.sv
	mkdir -p $(RATE_SWITCH_DIR)
	status=0; \
	timeout $(RATE_SWITCH_LIMIT_S) $(SIM_RUN) -nospecify --top rate_switch_tb $(RATE_SWITCH_NETLIST) \
	    -f $(CELL_MODEL_LIST) sim/fakeram7_256x256.sv tests/rate_switch/rate_switch_tb.sv \
	    > $(RATE_SWITCH_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^(rate_switch|ERROR|FATAL)|error' $(RATE_SWITCH_DIR)/sim.log | head -60; \
	if [ $$status -ne 0 ]; then echo "simulator exit status $$status, 124 is the time limit"; exit 1; fi
	grep -q '^rate_switch: PASS' $(RATE_SWITCH_DIR)/sim.log

# POSE DRAIN
# pose_rx and span_bounds alone with a paced pose source. The first bench has six region rows: a
# pixel reset at several lines of a frame, a second one, and raster stops shorter and longer than
# 2^14 rows. The second takes one, two, three and six region rows through resets at chosen states,
# late or reordered packets, a stalled source, and a second reset or a disable during the drain.
POSE_DRAIN_DIR ?= $(CHECKS_DIR)/pose_drain
POSE_DRAIN_RTL := rtl/sync_2ff.sv rtl/pose_rx.sv rtl/span_bounds.sv
POSE_DRAIN_CASES := none: \
    flush2:+flush,+fline=2 flush20:+flush,+fline=20 flush35:+flush,+fline=35 \
    flush66:+flush,+fline=66 flush93:+flush,+fline=93 reflush:+flush,+fline=20,+reflush=120000 \
    stop10:+stoprows=10 stop20000:+stoprows=20000 stop70000:+stoprows=70000
DRAIN_CASES := none: wait_hlate:+hlate=2,+hdelay=3000,+flushcond=1,+flushbind=3 \
    bind:+flushcond=3,+flushbind=3 frameend:+flushcond=2,+flushbind=3 \
    regionend:+flushcond=4,+flushbind=3 line5:+flushcond=5,+fline=5,+flushbind=3 \
    lastline:+flushcond=5,+fline=LAST,+flushbind=3 stall:+flushcond=5,+fline=5,+flushbind=3,+stall=60000 \
    stall_reflush:+flushcond=5,+fline=5,+flushbind=3,+stall=60000,+reflush=2000 \
    stall_disable:+flushcond=5,+fline=5,+flushbind=3,+stall=3000,+disable_in_drain=1 \
    dfirst_wait:+dfirst=2,+hdelay=3000,+flushcond=1,+flushbind=3
DRAIN_ROWS := 1 2 3 6

.PHONY: pose-drain
pose-drain: $(POSE_DRAIN_RTL) tests/pose_drain/pose_drain_tb.sv tests/pose_drain/drain_cases_tb.sv
	mkdir -p $(POSE_DRAIN_DIR)
	@status=0; \
	for case in $(POSE_DRAIN_CASES); do \
	    name=$${case%%:*}; args=$$(echo $${case#*:} | tr ',' ' '); \
	    mkdir -p $(POSE_DRAIN_DIR)/$$name; \
	    ( cd $(POSE_DRAIN_DIR)/$$name && $(SIM_RUN) --top pose_drain_tb $(addprefix $(CURDIR)/,$(POSE_DRAIN_RTL)) \
	        $(CURDIR)/tests/pose_drain/pose_drain_tb.sv $$args > sim.log 2>&1 ) || status=1; \
	    line=$$(grep -E '^pose_drain: (PASS|FAIL)' $(POSE_DRAIN_DIR)/$$name/sim.log | head -1); \
	    echo "$$name: $${line:-no verdict}"; \
	    case "$$line" in "pose_drain: PASS"*) ;; *) status=1 ;; esac; \
	done; \
	for rows in $(DRAIN_ROWS); do \
	    for case in $(DRAIN_CASES); do \
	        name=rows$${rows}_$${case%%:*}; \
	        args=$$(echo $${case#*:} | tr ',' ' ' | sed "s/LAST/$$((16 * rows - 1))/"); \
	        mkdir -p $(POSE_DRAIN_DIR)/$$name; \
	        ( cd $(POSE_DRAIN_DIR)/$$name && $(SIM_RUN) --top drain_cases_tb $(addprefix $(CURDIR)/,$(POSE_DRAIN_RTL)) \
	            $(CURDIR)/tests/pose_drain/drain_cases_tb.sv +rows=$$rows $$args > sim.log 2>&1 ) || status=1; \
	        line=$$(grep -E '^drain_cases: (PASS|FAIL)' $(POSE_DRAIN_DIR)/$$name/sim.log | tail -1); \
	        echo "$$name: $${line:-no verdict}"; \
	        case "$$line" in "drain_cases: PASS"*) ;; *) status=1 ;; esac; \
	    done; \
	done; \
	exit $$status

# RATE SWITCH WITH DELAYS
# The same testbench with the routed delays of one corner, from an SDF written by the router: the
# late values at SS and the early ones at FF. The kit's models state 10 ps precision, which would
# round every delay, so the run overrides it with 10 fs, which also keeps the testbench's clock
# edges within 10 fs of their grid. Timing checks are off, because the enable
# synchronisers of the mux are sampled asynchronously by design and a violation there would only
# turn the model's output to X.
RATE_SWITCH_SDF_CORNERS ?= ss ff
RATE_SWITCH_SDF_DIR ?= $(CHECKS_DIR)/rate_switch_sdf

.PHONY: rate-switch-sdf
rate-switch-sdf: $(RATE_SWITCH_NETLIST) $(CELL_MODEL_LIST) sim/fakeram7_256x256.sv tests/rate_switch/rate_switch_tb.sv \
    $(foreach corner,$(RATE_SWITCH_SDF_CORNERS),$(SDF_DIR)/$(TOP)_$(corner).sdf)
	mkdir -p $(RATE_SWITCH_SDF_DIR)
	@status=0; \
	for corner in $(RATE_SWITCH_SDF_CORNERS); do \
	    mtm=$$(case $$corner in ff) echo min ;; *) echo max ;; esac); \
	    log=$(RATE_SWITCH_SDF_DIR)/$$corner.log; \
	    start=$$(date +%s); \
	    rc=0; \
	    timeout $(RATE_SWITCH_LIMIT_S) $(SIM_RUN) --timescale-override 1ns/10fs -notimingchecks \
	        -sdf_mtm $$mtm -sdf $$mtm:rate_switch_tb.dut=$(SDF_DIR)/$(TOP)_$$corner.sdf \
	        --top rate_switch_tb $(RATE_SWITCH_NETLIST) -f $(CELL_MODEL_LIST) sim/fakeram7_256x256.sv \
	        tests/rate_switch/rate_switch_tb.sv > $$log 2>&1 || rc=$$?; \
	    if [ $$rc -ne 0 ]; then status=1; echo "$$corner: simulator exit status $$rc, 124 is the time limit"; fi; \
	    grep '^\[sdf\] ' $$log | grep -F '(0 not found, 0 CELLTYPE mismatch)' | grep -q -F 'parse errors 0;' || { status=1; echo "$$corner: SDF not read in full"; grep '^\[sdf\]' $$log; }; \
	    grep -q '^rate_switch: PASS' $$log || status=1; \
	    grep -E '^rate_switch: (PASS|FAIL|FIGURE|fail)' $$log | sed "s/^/$$corner $$mtm: /"; \
	    echo "$$corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status
