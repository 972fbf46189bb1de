EQUIVALENCE := eqcheck

# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the real build folder and reads copies one folder below.
EQ_DIR     ?= $(shell realpath -m $(BUILD)/eq)
EQ_IN      := $(EQ_DIR)/in
EQ_THREADS ?= 4

# SOURCES
EQ_SYNTH_NETLIST  ?= $(NETLIST)
EQ_STAGES         ?= $(SYNTH_DIR)/stages
EQ_PLACED_DB      ?= $(FLOW_DIR)/6_placed.odb
EQ_PLACED_NETLIST ?= $(EQ_DIR)/layout/gadag_rdm_scan.v
EQ_ROUTED_DB      ?= $(FLOW_DIR)/9_routed.odb
EQ_ROUTED_NETLIST ?= $(EQ_DIR)/routed/gadag_rdm_scan.v
EQ_LIBS := $(realpath $(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib)

# WALL BUDGETS
# Seconds for each job. The synthesized job took 398 to 698 s on 4 threads, and once stopped
# undecided at 1,200 s on the same netlist, so it gets 2,700 s. The outer timeout only catches a
# checker that overruns its own budget.
EQ_BUDGET_synth  ?= 2700
EQ_BUDGET_placed ?= 420
EQ_BUDGET_routed ?= 900

EQUIVALENCE_INPUTS := $(EQ_IN)/ref.v $(EQ_IN)/synth.v $(EQ_IN)/synth_functional.v $(EQ_IN)/placed_functional.v

# Every input is written anew on each run, because a copy left from a run on other sources can be
# newer than the sources it should now follow. That takes some seconds.
.PHONY: equivalence-inputs-anew
equivalence-inputs-anew:

# REFERENCE
$(EQ_IN)/ref.v: $(RTL_FILES) tools/equivalence.mk equivalence-inputs-anew
	@test -n "$(EQ_LIBS)" || { echo "no libraries under $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	@mkdir -p $(EQ_IN)
	$(SYNTHESIS) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) --threads $(EQ_THREADS) \
	    --findings $(EQ_IN)/ref.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { cat $(EQ_DIR)/ref.log; exit 1; }

# NETLISTS
# The stages of the same synthesis run guide the search from the RTL to the netlist.
$(EQ_IN)/synth.v: $(EQ_SYNTH_NETLIST) equivalence-inputs-anew
	@test -d $(EQ_STAGES) || { echo "no synthesis stages in $(EQ_STAGES)"; exit 1; }
	@mkdir -p $(EQ_IN)
	rm -rf $(EQ_IN)/stages
	cp -r $(EQ_STAGES) $(EQ_IN)/stages
	cp $< $@

$(EQ_DIR)/layout/gadag_rdm_scan.v: $(EQ_PLACED_DB) $(FLOW_DIR)/chains.rpt scripts/scan_netlist.tcl equivalence-inputs-anew
	@mkdir -p $(EQ_DIR)/layout
	CHECK_DB=$(EQ_PLACED_DB) CHAINS_RPT=$(FLOW_DIR)/chains.rpt CHECK_OUT=$(EQ_DIR)/layout CHECK_THREADS=$(EQ_THREADS) \
	    $(call layout_stage,scripts/scan_netlist.tcl,$(EQ_DIR)/layout/netlist.log) \
	    || { tail -20 $(EQ_DIR)/layout/netlist.log; rm -f $@; exit 1; }

$(EQ_ROUTED_NETLIST): $(EQ_ROUTED_DB) $(FLOW_DIR)/chains.rpt scripts/scan_netlist.tcl equivalence-inputs-anew
	@mkdir -p $(EQ_DIR)/routed
	CHECK_DB=$(EQ_ROUTED_DB) CHAINS_RPT=$(FLOW_DIR)/chains.rpt CHECK_OUT=$(EQ_DIR)/routed CHECK_THREADS=$(EQ_THREADS) \
	    $(call layout_stage,scripts/scan_netlist.tcl,$(EQ_DIR)/routed/netlist.log) \
	    || { tail -20 $(EQ_DIR)/routed/netlist.log; rm -f $@; exit 1; }

# Both netlists lose scan_out, which the chains drive in the placed one alone.
$(EQ_IN)/synth_functional.v: $(EQ_IN)/synth.v tools/drop_outputs.tcl equivalence-inputs-anew
	tclsh tools/drop_outputs.tcl $< $@ scan_out

$(EQ_IN)/placed_functional.v: $(EQ_PLACED_NETLIST) tools/drop_outputs.tcl equivalence-inputs-anew
	@mkdir -p $(EQ_IN)
	tclsh tools/drop_outputs.tcl $< $@ scan_out

$(EQ_IN)/routed_functional.v: $(EQ_ROUTED_NETLIST) tools/drop_outputs.tcl equivalence-inputs-anew
	@mkdir -p $(EQ_IN)
	tclsh tools/drop_outputs.tcl $< $@ scan_out

# The last netlist of the flow, proved against the synthesized one, which the synth job proves
# against the RTL.
.PHONY: equivalence-routed
equivalence-routed: $(EQ_IN)/synth_functional.v $(EQ_IN)/routed_functional.v
	$(call equivalence_check,routed)

# JOBS
EQ_COMMA := ,
EQ_LIB_LIST = [$(subst ' ','$(EQ_COMMA) ',$(patsubst %,'%',$(EQ_LIBS)))]

# The RTL against the synthesized netlist, for every input. Two clocks need control_rule off,
# so glitches on clocks and resets and the crossings between clk and pclk go unchecked.
define EQ_JOB_synth
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: $(EQ_LIB_LIST)
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
hints: ['in/stages']
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_BUDGET_synth)
budget_rss_gb: 16
report_json: synth.json
log_file: synth.log
endef

# The synthesized netlist against the placed one in functional mode, register by register,
# since placement keeps every register name.
define EQ_JOB_placed
input_paths: ['in/synth_functional.v', 'in/placed_functional.v']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: $(EQ_LIB_LIST)
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_BUDGET_placed)
budget_rss_gb: 16
report_json: placed.json
log_file: placed.log
endef

define EQ_JOB_routed
input_paths: ['in/synth_functional.v', 'in/routed_functional.v']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: $(EQ_LIB_LIST)
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_BUDGET_routed)
budget_rss_gb: 16
report_json: routed.json
log_file: routed.log
endef

# $(call equivalence_check,JOB): writes and runs the job; exit 0 with a proof passes, and a
# difference, no answer within the budget or a refused input fails
equivalence_check = $(file >$(EQ_DIR)/$(1).yaml,$(EQ_JOB_$(1)))cd $(EQ_DIR) && rm -f $(1).json $(1).log && \
    start=$$(date +%s); \
    timeout -k 30 $$(( $(EQ_BUDGET_$(1)) + 300 )) $(EQUIVALENCE) --config $(1).yaml > $(1).out 2>&1; \
    status=$$?; echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
    grep -h -E 'Verdict|Found difference for' $(1).out | cut -c1-400; \
    test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' $(1).out
