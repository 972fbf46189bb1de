.PHONY: scan-check scan-check-routed scan-check-eco check-vt latency-check idle-power static-drop clock-tree

CHECK_DIR ?= $(BUILD)/checks

# SCAN SHIFT
# The netlist and the chain table are written from the stitched database in a layout session of
# their own, and the chains are shifted in the simulator with the kit's models of every Vt.
SCAN_DB     ?= $(FLOW_DIR)/6_placed.odb
CHAINS_RPT  ?= $(FLOW_DIR)/chains.rpt
SCAN_DIR    := $(CHECK_DIR)/scan
SCAN_TABLE  := $(SCAN_DIR)/chains.txt
SCAN_NET    := $(SCAN_DIR)/gadag_rdm_scan.v
KIT_MODELS  := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# The kit has models for RVT only. The LVT and SLVT cells behave the same, so copies are made
# at run time with the cell names changed. The primitives are left out of the copies, because the
# RVT files already define them.
VT_COPIES   := $(foreach tag,L SL,$(patsubst %.v,$(CHECK_DIR)/cells/%_$(tag).v,$(notdir $(KIT_MODELS))))
NETLIST_MODELS = $(KIT_MODELS) $(VT_COPIES) models/fakeregfile_64x64.sv

$(VT_COPIES) &: $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(CHECK_DIR)/cells
	for model in $(KIT_MODELS); do \
	    for tag in L SL; do \
	        sed -e '/^`ifdef _udp_def_/,/^`endif/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" $$model \
	            > $(CHECK_DIR)/cells/$$(basename $$model .v)_$$tag.v || exit 1; \
	    done; \
	done

$(SCAN_TABLE): $(SCAN_DB) $(CHAINS_RPT) scripts/scan_netlist.tcl $(SETTINGS)
	@mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_TABLE) $(SCAN_NET)
	CHECK_DB=$(SCAN_DB) CHAINS_RPT=$(CHAINS_RPT) CHECK_OUT=$(SCAN_DIR) CHECK_THREADS=3 \
	    $(call layout_stage,scripts/scan_netlist.tcl,$(SCAN_DIR)/netlist.log); \
	    status=$$?; grep -E '^(chain|FAIL|scan_netlist)' $(SCAN_DIR)/netlist.log; \
	    test $$status -eq 0 || { rm -f $(SCAN_TABLE); exit 1; }

scan-check: $(SCAN_TABLE) $(VT_COPIES) tests/scan_shift_tb.sv
	@test -n "$(KIT_MODELS)" || { echo "no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	timeout 1800 $(call simulate_netlist,scan_shift_tb,$(SCAN_NET) tests/scan_shift_tb.sv,$(NETLIST_MODELS),chains=$(SCAN_TABLE),$(SCAN_DIR)/scan_check.log); \
	    status=$$?; grep -E '^(chain|shifts|scan check)|rror' $(SCAN_DIR)/scan_check.log | head -80; \
	    test $$status -eq 0 && grep -q '^scan check PASS' $(SCAN_DIR)/scan_check.log

# The same shift on the routed netlist, in a folder of its own.
scan-check-routed: $(FLOW_DIR)/9_routed.odb
	$(MAKE) scan-check SCAN_DB=$(FLOW_DIR)/9_routed.odb CHECK_DIR=$(CHECK_DIR)/routed

# And on the layout after the ECO, whose hold buffers sit on shift paths too.
scan-check-eco: $(FLOW_DIR)/10_eco.odb
	$(MAKE) scan-check SCAN_DB=$(FLOW_DIR)/10_eco.odb CHECK_DIR=$(CHECK_DIR)/eco

# SLVT SHARE
VT_INPUT ?= $(FLOW_DIR)/6_placed.def

check-vt: scripts/check_vt.py
	$(PYTHON) scripts/check_vt.py --limit 28 $(VT_INPUT)

# WRITE LATENCY
# The monitor is bound into every bank of the RTL, under a testbench that runs the sustained
# workload.
LATENCY_DIR     := $(CHECK_DIR)/latency
LATENCY_SOURCES := $(RTL_FILES) models/fakeregfile_64x64.sv tb/gadag_rdm_ref_pkg.sv tests/write_latency_tb.sv

latency-check: $(LATENCY_SOURCES)
	@mkdir -p $(LATENCY_DIR)
	timeout 900 $(call simulate,write_latency_tb,$(LATENCY_SOURCES),$(CELL_MODELS),$(LATENCY_DIR)/latency_check.log); \
	    status=$$?; grep -E '^(FIGURE|latency|value|block)|rror' $(LATENCY_DIR)/latency_check.log | head -60; \
	    test $$status -eq 0 && grep -q '^latency check PASS' $(LATENCY_DIR)/latency_check.log

# IGNORED ACROSS A CORE RESET
# The IGNORED count is read back to back across core resets with a skew on each bit of its
# crossing. IGNORED_RTL names the RTL folder, so that the check can also run on an earlier copy.
.PHONY: ignored-check

IGNORED_RTL     ?= rtl
IGNORED_DIR     ?= $(CHECK_DIR)/ignored
IGNORED_SOURCES  = $(sort $(wildcard $(IGNORED_RTL)/*.sv)) models/fakeregfile_64x64.sv tests/ignored_gray_tb.sv

ignored-check: $(IGNORED_SOURCES)
	@test -n "$(wildcard $(IGNORED_RTL)/*.sv)" || { echo "no RTL under $(IGNORED_RTL)"; exit 1; }
	@mkdir -p $(IGNORED_DIR)
	timeout 120 $(call simulate,ignored_gray_tb,$(IGNORED_SOURCES),$(CELL_MODELS),$(IGNORED_DIR)/ignored_check.log); \
	    status=$$?; grep -E '^(read|delays|clear|source|ignored check)|rror' $(IGNORED_DIR)/ignored_check.log | head -60; \
	    test $$status -eq 0 && grep -q '^ignored check PASS' $(IGNORED_DIR)/ignored_check.log

# IDLE POWER
# Each bench run is simulated twice: once to the end, to read its steady-state window from the
# FIGURE lines, and once to write the activity of that window alone. The power script then
# annotates both runs on the database after the clock tree, or on POWER_DB.
POWER_DIR        ?= $(CHECK_DIR)/power
POWER_DB         ?= $(FLOW_DIR)/7_cts.odb
POWER_REGISTERS  ?= $(SYNTH_DIR)/registers.tsv
POWER_FULL_SAIF  ?= $(POWER_DIR)/workload.saif
POWER_IDLE_SAIF  ?= $(POWER_DIR)/idle.saif
BENCH_SOURCES    := $(RTL_FILES) models/fakeregfile_64x64.sv tb/gadag_rdm_ref_pkg.sv tb/gadag_rdm_tb.sv

# The idle run may draw 15% of the full run. At least 98% of the register outputs and data inputs
# must take their activity from the run, since the rest is only estimated.
POWER_LIMIT            := 0.15
POWER_ANNOTATION_FLOOR := 0.98

.SECONDARY: $(POWER_DIR)/workload.window $(POWER_DIR)/idle.window

$(POWER_DIR)/%.window: $(BENCH_SOURCES)
	@mkdir -p $(POWER_DIR)
	timeout 600 $(call simulate,gadag_rdm_tb,$(BENCH_SOURCES) +test=$*,$(CELL_MODELS),$(POWER_DIR)/$*.log); \
	    status=$$?; grep -E '^(run|FIGURE|BENCH)' $(POWER_DIR)/$*.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(POWER_DIR)/$*.log
	from=$$(sed -n 's/^FIGURE $*_from_ns //p' $(POWER_DIR)/$*.log); to=$$(sed -n 's/^FIGURE $*_to_ns //p' $(POWER_DIR)/$*.log); \
	    test -n "$$from" && test -n "$$to" && test "$$from" -lt "$$to" && echo "$$from $$to" > $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.window
	set -- $$(cat $<); \
	    timeout 600 $(call simulate_activity,gadag_rdm_tb,$(BENCH_SOURCES),$(CELL_MODELS),test=$*,gadag_rdm_tb.dut,$$(($$1 * 1000)),$$(($$2 * 1000)),$@,$(POWER_DIR)/$*.activity.log); \
	    status=$$?; test $$status -eq 0 && ! grep -E '^(BENCH FAIL|ERROR)' $(POWER_DIR)/$*.activity.log

idle-power: $(POWER_FULL_SAIF) $(POWER_IDLE_SAIF) $(POWER_DB) $(POWER_REGISTERS) scripts/idle_power.tcl $(SETTINGS) $(SDC_FUNC)
	@mkdir -p $(POWER_DIR)
	POWER_DB=$(POWER_DB) POWER_FULL_SAIF=$(POWER_FULL_SAIF) POWER_IDLE_SAIF=$(POWER_IDLE_SAIF) \
	    POWER_REGISTERS=$(POWER_REGISTERS) POWER_SCOPE=gadag_rdm_tb/dut POWER_OUT=$(POWER_DIR) \
	    POWER_LIMIT=$(POWER_LIMIT) POWER_ANNOTATION_FLOOR=$(POWER_ANNOTATION_FLOOR) \
	    $(call layout_stage,scripts/idle_power.tcl,$(POWER_DIR)/idle_power.log); \
	    status=$$?; grep -E '^(full|idle|run|database|FAIL|Error)' $(POWER_DIR)/idle_power.log; \
	    test $$status -eq 0 && grep -q '^idle power PASS' $(POWER_DIR)/idle_power.log

# STATIC DROP
# Drop of each rail on the routed grid at the workload's standard-cell power, with each macro at
# the requirements' 1.5 mW and the feed points of sign-off's bump file. A drop over the limit
# passes only while signoff/pending lists it; a run that judges nothing fails.
DROP_DB       ?= $(FLOW_DIR)/9_routed.odb
DROP_DIR      := $(CHECK_DIR)/drop
DROP_MACRO_MW ?= 1.5
DROP_LIMIT    ?= 0.03
DROP_BUMPS    := signoff/gadag_rdm.bumps.toml

static-drop: $(POWER_FULL_SAIF) $(DROP_DB) $(POWER_REGISTERS) $(DROP_BUMPS) scripts/static_drop.tcl scripts/power_setup.tcl $(SETTINGS) $(SDC_FUNC)
	@mkdir -p $(DROP_DIR)
	POWER_DB=$(DROP_DB) POWER_FULL_SAIF=$(POWER_FULL_SAIF) POWER_REGISTERS=$(POWER_REGISTERS) \
	    POWER_SCOPE=gadag_rdm_tb/dut POWER_ANNOTATION_FLOOR=$(POWER_ANNOTATION_FLOOR) DROP_OUT=$(DROP_DIR) \
	    DROP_MACRO_MW=$(DROP_MACRO_MW) DROP_LIMIT=$(DROP_LIMIT) DROP_BUMPS=$(DROP_BUMPS) \
	    $(call layout_stage,scripts/static_drop.tcl,$(DROP_DIR)/static_drop.log); \
	    status=$$?; grep -E '^(workload|VDD|VSS|M8|M9|FAIL|Error)' $(DROP_DIR)/static_drop.log; \
	    if test $$status -eq 0 && grep -q '^static drop PASS' $(DROP_DIR)/static_drop.log; then exit 0; fi; \
	    if grep -q '^static drop FAIL' $(DROP_DIR)/static_drop.log && grep -q '^static_drop ' signoff/pending; then \
	        echo "OPEN static drop over the limit, listed as static_drop in signoff/pending"; exit 0; fi; \
	    exit 1

# CLOCK TREE
# Insertion delay and spread at the port registers of each edge, at the macros and over all clk
# registers, and each macro's lead over its bank's flops. A database without a tree fails.
CLOCK_DB  ?= $(FLOW_DIR)/7_cts.odb
CLOCK_DIR := $(CHECK_DIR)/clock

clock-tree: $(CLOCK_DB) scripts/clock_tree.tcl $(SETTINGS) $(TIMING)
	@mkdir -p $(CLOCK_DIR)
	CLOCK_DB=$(CLOCK_DB) $(call layout_stage,scripts/clock_tree.tcl,$(CLOCK_DIR)/clock_tree.log); \
	    status=$$?; sed -n '/^group/,$$p' $(CLOCK_DIR)/clock_tree.log; grep '^FAIL' $(CLOCK_DIR)/clock_tree.log; \
	    test $$status -eq 0 && grep -q '^clock tree report PASS' $(CLOCK_DIR)/clock_tree.log

# SCHEDULE TRACES
# The model writes its traces into the build folder, and the schedule is compared with them cycle
# by cycle in one run a lane count. TRACE_SET=large selects the larger set.
.PHONY: schedule-trace

TRACE_DIR     := $(CHECK_DIR)/schedule_trace
TRACE_SET     ?= quick
TRACE_SOURCES := rtl/rdm_write_sched.sv $(sort $(wildcard rtl/rdm_ws_*.sv)) tests/schedule_trace_tb.sv

schedule-trace: $(TRACE_SOURCES) tests/schedule_traces.py model/schedule.py model/schedule_search.py
	rm -rf $(TRACE_DIR)
	@mkdir -p $(TRACE_DIR)
	timeout 3600 $(PYTHON) tests/schedule_traces.py --size $(TRACE_SET) --workers 4 $(TRACE_DIR)/traces \
	    > $(TRACE_DIR)/traces.log 2>&1; status=$$?; cat $(TRACE_DIR)/traces.log; test $$status -eq 0
	failed=0; \
	for lanes in 16 32 40; do \
	    find $(TRACE_DIR)/traces/$$lanes -name '*.trace' | sort > $(TRACE_DIR)/lanes$$lanes.list; \
	    test -s $(TRACE_DIR)/lanes$$lanes.list || { echo "no traces of $$lanes lanes"; failed=1; continue; }; \
	    timeout 7200 $(call simulate,schedule_trace_tb_$$lanes,$(TRACE_SOURCES) +traces=$(TRACE_DIR)/lanes$$lanes.list,,$(TRACE_DIR)/lanes$$lanes.log); \
	    status=$$?; grep -E '^(MISMATCH|schedule trace)|rror|FAIL' $(TRACE_DIR)/lanes$$lanes.log | head -40; \
	    test $$status -eq 0 && grep -q '^schedule trace PASS' $(TRACE_DIR)/lanes$$lanes.log || failed=1; \
	done; \
	test $$failed -eq 0

# BLOCK PREPARATION
# The model writes the row starts and last positions of each group, and block preparation is run
# alone on them.
.PHONY: prep-check

PREP_DIR     := $(CHECK_DIR)/block_prep
PREP_SOURCES := rtl/rdm_block_prep.sv tests/block_prep_tb.sv

prep-check: $(PREP_SOURCES) tests/block_prep_cases.py model/schedule.py model/schedule_search.py
	rm -rf $(PREP_DIR)
	@mkdir -p $(PREP_DIR)
	$(PYTHON) tests/block_prep_cases.py $(PREP_DIR)/cases.txt
	timeout 900 $(call simulate,block_prep_tb,$(PREP_SOURCES) +cases=$(PREP_DIR)/cases.txt,,$(PREP_DIR)/block_prep.log); \
	    status=$$?; grep -E '^(MISMATCH|block preparation)|rror|FAIL' $(PREP_DIR)/block_prep.log | head -40; \
	    test $$status -eq 0 && grep -q '^block preparation PASS' $(PREP_DIR)/block_prep.log
