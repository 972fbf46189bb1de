DESIGN_TOP   := gadag_rdm
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build
SYNTH_DIR    ?= $(BUILD)/synth
FLOW_DIR     ?= $(BUILD)/flow
MACRO_LIST   := $(BUILD)/macros.tcl
VTS          ?= LVT RVT
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
NETLIST      ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
SDC_FUNC     := constraints/func.sdc
SIGNOFF_CONFIG := signoff/gadag_rdm.toml
PYTHON       ?= python3
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

export DESIGN_TOP PLATFORM_DIR SYNTH_DIR FLOW_DIR MACRO_LIST VTS RTL_FILES NETLIST SDC_FUNC

include tools/tools.mk

SETTINGS := flow/settings.tcl flow/read_kit.tcl $(MACRO_LIST)
TIMING   := flow/timing_setup.tcl $(SDC_FUNC)

.PHONY: all test model-test bench reset-check mutants check-slack check-route route-pass signoff early setup synth check-netlist equivalence floorplan grid scan global chains place cts groute route eco gds views reports picture check-floorplan clean
.DELETE_ON_ERROR:

all: place check-floorplan reports

# TESTS
# The function checks share no file with the layout chain, so they run beside it, and the early
# sign-off run reads only the placed DEF, so it runs beside the clock tree and routing. Each side
# stops at its first failure, and the side logs are printed at the end.
TEST_FUNCTION := model-test bench reset-check latency-check ignored-check schedule-trace prep-check mutants
TEST_PLACED   := check-netlist equivalence all check-slack check-vt scan-check
TEST_BESIDE   := early
TEST_ROUTED   := cts clock-tree idle-power check-route scan-check-routed equivalence-routed static-drop

test:
	@mkdir -p $(BUILD)
	$(MAKE) $(TEST_FUNCTION) > $(BUILD)/test_function.log 2>&1 & function=$$!; \
	    status=0; \
	    if $(MAKE) $(TEST_PLACED); then \
	        $(MAKE) $(TEST_BESIDE) > $(BUILD)/test_beside.log 2>&1 & beside=$$!; \
	        $(MAKE) $(TEST_ROUTED) || status=1; \
	        wait $$beside || status=1; \
	        cat $(BUILD)/test_beside.log; \
	    else \
	        status=1; \
	    fi; \
	    wait $$function || status=1; \
	    cat $(BUILD)/test_function.log; \
	    exit $$status

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

# The clock-gate cell comes from the kit's own models. A run that ends without
# its PASS line fails, as does a missing simulator or a crash.
XCHECK_DIR     ?= $(BUILD)/xcheck
XCHECK_SOURCES := $(RTL_FILES) models/fakeregfile_64x64.sv tests/reset_xcheck_tb.sv
CELL_MODELS    := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

reset-check: $(XCHECK_SOURCES)
	@mkdir -p $(XCHECK_DIR)
	timeout 600 $(call simulate,reset_xcheck_tb,$(XCHECK_SOURCES),$(CELL_MODELS),$(XCHECK_DIR)/reset_check.log); \
	    status=$$?; cat $(XCHECK_DIR)/reset_check.log; \
	    test $$status -eq 0 && grep -q '^reset check PASS' $(XCHECK_DIR)/reset_check.log

check-slack: $(FLOW_DIR)/6_placed.odb scripts/check_slack.tcl
	tclsh scripts/check_slack.tcl $(FLOW_DIR)/6_placed.summary.rpt signoff/pending placed_slack

# The routed pass: routing, its checks, the GDS and the proof of the last netlist.
route-pass: route check-route gds equivalence-routed

# The project's own checks, the layout after the ECO, its GDS and scan shift, then the whole
# sign-off.
signoff: test $(FLOW_DIR)/10_eco.gds scan-check-eco
	signoff run $(SIGNOFF_CONFIG) -D stage=10_eco --out $(BUILD)/signoff/full

# Overflow, router markers and negative slack of the routed design pass only while signoff/pending
# lists them.
check-route: $(FLOW_DIR)/9_routed.summary.rpt scripts/check_route.tcl scripts/check_slack.tcl
	tclsh scripts/check_route.tcl routing_overflow $(FLOW_DIR)/8_groute.congestion.rpt signoff/pending; \
	    overflow=$$?; \
	    tclsh scripts/check_route.tcl router_drc $(FLOW_DIR)/9_route.drc.rpt signoff/pending; \
	    markers=$$?; \
	    tclsh scripts/check_slack.tcl $(FLOW_DIR)/9_routed.summary.rpt signoff/pending routed_slack routed_hold; \
	    slack=$$?; \
	    test $$overflow -eq 0 -a $$markers -eq 0 -a $$slack -eq 0

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# The early sign-off run reads the placed DEF; it writes to its own folder, apart from bench.
early: $(FLOW_DIR)/6_placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_placed.def --out $(BUILD)/signoff/early

# SETUP
setup: $(MACRO_LIST)

$(MACRO_LIST): scripts/macro_list.tcl
	@mkdir -p $(BUILD)
	tclsh scripts/macro_list.tcl $(PLATFORM_DIR) $@ $(BUILD)/macros.mk

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SETTINGS)
	@test -n "$(RTL_FILES)" || { echo "no RTL under rtl/"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR)/synth.log)
	tclsh scripts/check_netlist_macros.tcl $@ || { rm -f $@; exit 1; }

check-netlist: $(NETLIST)
	tclsh scripts/check_netlist_macros.tcl $(NETLIST)

# EQUIVALENCE
# The synthesized netlist is proved against the RTL, and the placed netlist against the synthesized
# one with scan_en and test_mode low. A difference, no answer or a run past its budget fails.
equivalence: $(EQUIVALENCE_INPUTS)
	@test -n "$(EQUIVALENCE_INPUTS)" || { echo "the make include of the equivalence check is missing"; exit 1; }
	$(call equivalence_check,synth)
	$(call equivalence_check,placed)

# LAYOUT STAGES
floorplan: $(FLOW_DIR)/1_floorplan.odb
grid:      $(FLOW_DIR)/2_grid.odb
scan:      $(FLOW_DIR)/3_scan.odb
global:    $(FLOW_DIR)/4_global.odb
chains:    $(FLOW_DIR)/5_chains.odb
place:     $(FLOW_DIR)/6_placed.odb
cts:       $(FLOW_DIR)/7_cts.odb
groute:    $(FLOW_DIR)/8_groute.odb
route:     $(FLOW_DIR)/9_routed.odb
eco:       $(FLOW_DIR)/10_eco.odb
gds:       $(FLOW_DIR)/10_eco.gds

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(SETTINGS) $(TIMING)
	@mkdir -p $(FLOW_DIR)
	$(call layout_stage,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_grid.odb: $(FLOW_DIR)/1_floorplan.odb flow/grid.tcl $(SETTINGS)
	$(call layout_stage,flow/grid.tcl,$(FLOW_DIR)/2_grid.log)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/2_grid.odb flow/scan_swap.tcl $(SETTINGS)
	$(call layout_stage,flow/scan_swap.tcl,$(FLOW_DIR)/3_scan.log)

$(FLOW_DIR)/4_global.odb: $(FLOW_DIR)/3_scan.odb flow/global_place.tcl $(SETTINGS) $(TIMING)
	$(call layout_stage,flow/global_place.tcl,$(FLOW_DIR)/4_global.log)

$(FLOW_DIR)/5_chains.odb: $(FLOW_DIR)/4_global.odb flow/scan_stitch.tcl $(SETTINGS) $(TIMING)
	$(call layout_stage,flow/scan_stitch.tcl,$(FLOW_DIR)/5_chains.log)

$(FLOW_DIR)/6_placed.odb: $(FLOW_DIR)/5_chains.odb flow/detail_place.tcl flow/reports.tcl $(SETTINGS) $(TIMING)
	$(call layout_stage,flow/detail_place.tcl,$(FLOW_DIR)/6_placed.log)

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/6_placed.odb flow/cts.tcl flow/reports.tcl $(SETTINGS) $(TIMING)
	$(call layout_stage,flow/cts.tcl,$(FLOW_DIR)/7_cts.log)

$(FLOW_DIR)/8_groute.odb: $(FLOW_DIR)/7_cts.odb flow/global_route.tcl flow/reports.tcl $(SETTINGS) $(TIMING) $(CLOCK_TREE_EVEN)
	$(call layout_stage,flow/global_route.tcl,$(FLOW_DIR)/8_groute.log)

$(FLOW_DIR)/9_routed.odb: $(FLOW_DIR)/8_groute.odb flow/detail_route.tcl flow/route_open_nets.tcl $(SETTINGS) $(TIMING)
	$(call layout_stage,flow/detail_route.tcl,$(FLOW_DIR)/9_routed.log)

$(FLOW_DIR)/9_routed.summary.rpt: $(FLOW_DIR)/9_routed.odb flow/routed_reports.tcl flow/reports.tcl $(SETTINGS) $(TIMING)
	$(call layout_stage,flow/routed_reports.tcl,$(FLOW_DIR)/9_reports.log)

# ECO on the routed database: repair of slew, capacitance and hold, placement of the new and
# resized cells alone, and routing of their nets. An open net in the router's report fails the round. The layout tool's extraction refuses these
# routes, so each round reads sign-off's extraction of the routes before it. The second round
# mends the misses that the first round's new routes bring, since those are drawn around the
# congested field and differ from their estimates.
ROUTED_PARASITICS := $(BUILD)/signoff/routed/parasitics
ECO_PARASITICS := $(BUILD)/signoff/eco_1/parasitics
# The extraction's check times each mode and corner, about 15 minutes each at this size.
SIGNOFF_JOBS ?= 6

$(ROUTED_PARASITICS)/SS.spef: $(FLOW_DIR)/9_routed.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics -D stage=9_routed --out $(BUILD)/signoff/routed

$(FLOW_DIR)/10_eco_1.odb: $(FLOW_DIR)/9_routed.odb $(ROUTED_PARASITICS)/SS.spef flow/eco.tcl flow/route_open_nets.tcl \
                          scripts/check_route.tcl $(SETTINGS) $(TIMING)
	ECO_INPUT=9_routed ECO_OUTPUT=10_eco_1 PARASITICS_DIR=$(ROUTED_PARASITICS) \
	    $(call layout_stage,flow/eco.tcl,$(FLOW_DIR)/10_eco_1.log)
	tclsh scripts/check_route.tcl router_drc $(FLOW_DIR)/10_eco_1.drc.rpt signoff/pending

$(ECO_PARASITICS)/SS.spef: $(FLOW_DIR)/10_eco_1.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics -D stage=10_eco_1 --out $(BUILD)/signoff/eco_1

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco_1.odb $(ECO_PARASITICS)/SS.spef flow/eco.tcl flow/route_open_nets.tcl \
                        scripts/check_route.tcl $(SETTINGS) $(TIMING)
	ECO_INPUT=10_eco_1 ECO_OUTPUT=10_eco PARASITICS_DIR=$(ECO_PARASITICS) \
	    $(call layout_stage,flow/eco.tcl,$(FLOW_DIR)/10_eco.log)
	tclsh scripts/check_route.tcl router_drc $(FLOW_DIR)/10_eco.drc.rpt signoff/pending

# GDS
# Standard cells come from the kit's layouts; the macro has no layout in the kit and stays an abstract.
CELL_GDS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(vt))))_220121a.gds)
CELL_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(vt))))_1x_220121a.lef)

$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.odb flow/gds_merge.py
	$(PYTHON_KLAYOUT) flow/gds_merge.py --def $(FLOW_DIR)/$*.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEFS)) \
	    --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(addprefix --gds ,$(CELL_GDS)) \
	    --abstract fakeregfile_64x64 --top $(DESIGN_TOP) --out $@

# HAND-OFF VIEWS
# Abstract, netlist, constraints and GDS of the block after the ECO, and for each corner a
# timing view, in a session of its own, and the parasitics, both from sign-off's extraction.
VIEWS_DIR := $(FLOW_DIR)/views
FINAL_PARASITICS := $(BUILD)/signoff/final/parasitics

views: $(VIEWS_DIR)/gadag_rdm.lef $(VIEWS_DIR)/gadag_rdm_slow.lib $(VIEWS_DIR)/gadag_rdm_fast.lib $(VIEWS_DIR)/gadag_rdm.gds \
       $(VIEWS_DIR)/gadag_rdm_slow.spef $(VIEWS_DIR)/gadag_rdm_fast.spef

$(VIEWS_DIR)/gadag_rdm.lef: $(FLOW_DIR)/10_eco.odb flow/views.tcl $(SETTINGS) $(SDC_FUNC)
	@mkdir -p $(VIEWS_DIR)
	$(call layout_stage,flow/views.tcl,$(VIEWS_DIR)/views.log)

$(VIEWS_DIR)/gadag_rdm.gds: $(FLOW_DIR)/10_eco.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/gadag_rdm_slow.spef: $(FINAL_PARASITICS)/SS.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/gadag_rdm_fast.spef: $(FINAL_PARASITICS)/SS.spef
	@mkdir -p $(VIEWS_DIR)
	cp $(FINAL_PARASITICS)/FF.spef $@

$(FINAL_PARASITICS)/SS.spef: $(FLOW_DIR)/10_eco.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics -D stage=10_eco --out $(BUILD)/signoff/final

$(VIEWS_DIR)/gadag_rdm_%.lib: $(FLOW_DIR)/10_eco.odb $(FINAL_PARASITICS)/SS.spef flow/views_timing.tcl $(SETTINGS) $(SDC_FUNC)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* PARASITICS_DIR=$(FINAL_PARASITICS) $(call layout_stage,flow/views_timing.tcl,$(VIEWS_DIR)/timing_$*.log)

# REPORTS
# Cells by unit after synthesis, and setup slack by unit after placement.
UNIT_LIBS = $(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

reports: $(SYNTH_DIR)/units.rpt $(FLOW_DIR)/6_placed.by_unit.rpt

$(SYNTH_DIR)/units.rpt: $(NETLIST) scripts/cell_counts.tcl
	tclsh scripts/cell_counts.tcl $(NETLIST) $(UNIT_LIBS) > $@

$(FLOW_DIR)/6_placed.by_unit.rpt: $(FLOW_DIR)/6_placed.odb scripts/paths_by_unit.tcl
	tclsh scripts/paths_by_unit.tcl $(FLOW_DIR)/6_placed.endpoints.rpt $(FLOW_DIR)/6_placed.failing.rpt > $@

# PICTURE AND CHECKS
picture: $(FLOW_DIR)/6_placed.png $(FLOW_DIR)/9_routed.png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	PICTURE_STAGE=$* $(call picture,flow/picture.tcl,$(FLOW_DIR)/$*.picture.log)

check-floorplan: $(FLOW_DIR)/6_placed.odb scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_DIR)/6_placed.odb $(call layout_stage,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log); \
	    status=$$?; cat $(FLOW_DIR)/check_floorplan.log; exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(MACRO_LIST) $(BUILD)/macros.mk
include checks.mk
