GATESYN ?= gatesyn
LAYPNR ?= laypnr

# procedures that the layout scripts call for the tool's own steps
export FLOW_HOOKS := tools/hooks.tcl

# synthesis: $(1) netlist, $(2) parameter assignments such as LANES=12
define synthesize
THREADS=$(THREADS) TOP=$(TOP) RTL="$(SYNTH_RTL)" PARAMETERS="$(2)" SDC=$(FUNC_SDC) MACROS="$(MACROS)" \
TECH_LEF=$(TECH)/asap7_tech_7m.lef SET_RC=$(TECH)/setRC.tcl DONT_USE="$(DONT_USE)" OUT=$(1) \
$(GATESYN) tools/synth.tcl > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

# layout stage: $(1) stage script, $(2) log
define layout
$(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef
