SYNTHESIS := gatesyn
LAYOUT    := laypnr
SIMULATOR := poppy
PICTURE   := openroad

# $(call synthesize,LOG)
synthesize = $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1

# $(call layout_stage,SCRIPT,LOG): one stage in a fresh session
layout_stage = $(LAYOUT) -exit $(1) > $(2) 2>&1

# Layout steps that only the layout tool has, sourced by the flow where the variable names them
export CLOCK_TREE_EVEN := tools/clock_tree_even.tcl

# $(call picture,SCRIPT,LOG): the picture reads a DEF, since openroad can't read laypnr's database
picture = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -exit $(1) > $(2) 2>&1

# $(call simulate,TOP,SOURCES,CELL_MODELS,LOG): four-state run from unknown state on two threads
simulate = $(SIMULATOR) sim --top $(1) --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify \
    $(addprefix -v ,$(3)) $(2) > $(4) 2>&1

# $(call simulate_netlist,TOP,SOURCES,CELL_MODELS,PLUSARGS,LOG): gate-level run from unknown state on three threads
simulate_netlist = $(SIMULATOR) sim --top $(1) --threads 3 --build-threads 3 --timescale 1ns/1ps -nospecify \
    $(addprefix -v ,$(3)) $(2) $(addprefix +,$(4)) > $(5) 2>&1

# $(call simulate_activity,TOP,SOURCES,CELL_MODELS,PLUSARGS,SCOPE,FROM_PS,TO_PS,SAIF,LOG): four-state run that
# writes the SAIF of SCOPE, arrays included, from FROM_PS and stops at TO_PS. The run ends by its time limit,
# which the simulator reports with exit 1, so only a status of timeout passes.
simulate_activity = $(SIMULATOR) sim --top $(1) --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify \
    $(addprefix -v ,$(3)) $(2) $(addprefix +,$(4)) +vcd_arrays --activity $(8) --activity-scope $(5) \
    --activity-from $(6) -timeout $(7) --status $(9).status --status-ended > $(9) 2>&1; \
    grep -q '^timeout ' $(9).status

include tools/equivalence.mk
