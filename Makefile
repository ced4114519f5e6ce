export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := all

TOP := ddu
RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
# synthesis takes the kit's clock gate cell for the RTL's gate model
SYNTH_RTL = $(filter-out %/ddu_clock_gate.sv,$(RTL)) flow/ddu_clock_gate_icg.sv
PARAMETERS ?=
# the router lands a V1 on the full adder's A and CON pins 18 nm from the cell's own V1, which breaks
# the kit's corner-spacing rule V1.S.2 and is outside the rules that the router reads
DONT_USE ?= FAx1_*
FUNC_SDC := constraints/ddu_func.sdc
MACROS := fakeram_256x64 fakeram7_256x34
THREADS := 8
SIGNOFF_CONFIG ?= signoff/ddu.toml
DESIGN ?= design.json
# clk period in ps, read by the functional constraints; left unset, they take the 1.0 GHz grade's 1000
CLK_PERIOD_PS ?=
ifneq ($(CLK_PERIOD_PS),)
export CLK_PERIOD_PS
endif
# core width and height in um, for another outline than release 1.0's
FLOW_CORE ?=
ifneq ($(FLOW_CORE),)
export FLOW_CORE
endif
# spare cells laid down in the placement stage, for a build whose later changes are made in metal
FLOW_SPARES ?=
ifneq ($(FLOW_SPARES),)
export FLOW_SPARES
endif
BUILD := build/flow
TECH := build/tech
KIT := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
-include model/model.mk
-include tests.mk
include checks/checks.mk
include flow/backend.mk
include eco/eco.mk
include flow/grade.mk

export FLOW_BUILD := $(BUILD)
export FLOW_TECH := $(TECH)
export FLOW_NETLIST := $(BUILD)/synth.v
export FLOW_SDC := $(FUNC_SDC)
export FLOW_SOUTH_PINS := flow/south_pins.txt
export FLOW_SIGNOFF_CONFIG := $(SIGNOFF_CONFIG)

.PHONY: all tech synth floorplan pdn place early pictures lanes model test FORCE

all: place

# hash stamps
# a stamp holds the hash of the content of its inputs and settings, and is rewritten only when that
# changes, so a stage runs again when what it reads changes and not when a file is merely touched.
stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.next && \
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

TECH_FILES := $(addprefix $(TECH)/,asap7_tech_7m.lef make_tracks.tcl setRC.tcl fastroute.tcl rcx_patterns_7m.rules)

# seven-layer technology
$(TECH)/inputs.sha: FORCE
	@$(call stamp,flow/tech7.tcl $(addprefix $(KIT)/,lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl \
		setRC.tcl fastroute.tcl config.mk rcx_patterns.rules))

$(TECH_FILES) &: $(TECH)/inputs.sha
	tclsh flow/tech7.tcl $(TECH)

tech: $(TECH_FILES)

# synthesis
$(BUILD)/synth.sha: $(TECH_FILES) FORCE
	@test -n "$(RTL)" || { echo "synthesis: no RTL in rtl/*.sv"; exit 1; }
	@$(call stamp,$(SYNTH_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(TECH)/asap7_tech_7m.lef $(TECH)/setRC.tcl,\
		$(TOP) $(PARAMETERS) $(DONT_USE) $(MACROS) $(CLK_PERIOD_PS))

$(BUILD)/synth.v: $(BUILD)/synth.sha
	$(call synthesize,$@,$(PARAMETERS))
	grep -E "^(cells|registers|area|worst slack)" $@.results.txt

synth: $(BUILD)/synth.v

# cell counts at both lane counts, with one buffer for each port bit but the clocks
$(BUILD)/lanes%.v: $(BUILD)/synth.sha
	$(call synthesize,$@,LANES=$*)

lanes: $(BUILD)/lanes16.v $(BUILD)/lanes12.v
	@for lanes in 16 12; do \
		awk -v lanes=$$lanes '/port bits/ { ports = $$1 } /cells$$/ && !cells { cells = $$1; area = $$2 } \
			END { printf "LANES=%d: %d cells, %d with port buffers, area %.0f um2\n", lanes, cells, cells + ports - 2, area }' \
			$(BUILD)/lanes$$lanes.v.cells.txt; \
	done

# floorplan, grid and placement
$(BUILD)/floorplan.sha: $(BUILD)/synth.v FORCE
	@$(call stamp,$(BUILD)/synth.v $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl flow/south_pins.txt \
		$(wildcard flow/scan_swap.tcl) tools/tools.mk $(TECH_FILES),$(CLK_PERIOD_PS) $(FLOW_CORE))

$(BUILD)/floorplan.def: $(BUILD)/floorplan.sha
	$(call layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)

floorplan: $(BUILD)/floorplan.def

$(BUILD)/pdn.sha: $(BUILD)/floorplan.def FORCE
	@$(call stamp,$(BUILD)/floorplan.def flow/setup.tcl flow/pdn.tcl $(SIGNOFF_CONFIG) tools/tools.mk)

$(BUILD)/pdn.def: $(BUILD)/pdn.sha
	$(call layout,flow/pdn.tcl,$(BUILD)/pdn.log)
	grep "^pdn:" $(BUILD)/pdn.log

pdn: $(BUILD)/pdn.def

$(BUILD)/place.sha: $(BUILD)/pdn.def FORCE
	@$(call stamp,$(BUILD)/pdn.def $(FUNC_SDC) flow/setup.tcl flow/place.tcl $(wildcard flow/scan_stitch.tcl) \
		tools/tools.mk $(TECH_FILES) $(if $(FLOW_SPARES),flow/spares.tcl),$(CLK_PERIOD_PS)$(if $(FLOW_SPARES), spares $(FLOW_SPARES)))

$(BUILD)/place.def: $(BUILD)/place.sha
	$(call layout,flow/place.tcl,$(BUILD)/place.log)
	grep -E "^(worst slack|wns|tns|place:|spares:)" $(BUILD)/place.log

# the placement stage writes the spare list along with the placed layout
ifneq ($(FLOW_SPARES),)
$(BUILD)/spares.csv: $(BUILD)/place.def
	@test -f $@ || { echo "$@: the placement stage wrote no spare list"; exit 1; }
endif

place: $(BUILD)/place.def

# constraints and taps by the sign-off command, on the placed layout
$(BUILD)/early.sha: $(BUILD)/place.def FORCE
	@$(call stamp,$(BUILD)/place.def $(BUILD)/synth.v constraints/*.sdc signoff/*.toml $(DESIGN) $(TECH_FILES))

$(BUILD)/early/report.json: $(BUILD)/early.sha
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(BUILD)/early -j $(THREADS) > $(BUILD)/early.log 2>&1; \
		status=$$?; tail -30 $(BUILD)/early.log; test $$status -eq 0 || rm -f $@; exit $$status

early: $(BUILD)/early/report.json

# picture of the placed layout
$(BUILD)/pictures.sha: $(BUILD)/place.def FORCE
	@$(call stamp,$(BUILD)/place.def flow/setup.tcl flow/picture.tcl $(TECH)/asap7_tech_7m.lef)

runs/place.png: $(BUILD)/pictures.sha
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/place.def FLOW_IMAGE=$@ \
		openroad -threads $(THREADS) -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/picture.log; exit 1; }

pictures: runs/place.png

# reference model and tests, in their own make files
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model: model/model.mk is missing"; exit 1
endif
ifeq ($(wildcard tests.mk),)
test:
	@echo "test: tests.mk is missing"; exit 1
endif

FORCE:

# release 1.0 sign-off: every stage to the hand-off views, the sign-off command, then the project's own checks
# the run adds its row to runs/signoff.csv
SIGNOFF_ARGS ?= --record
.PHONY: signoff-base
signoff-base: views
	signoff run signoff/ddu.toml $(SIGNOFF_ARGS) --out build/signoff/ddu -j $(THREADS) > build/signoff.log 2>&1; \
		status=$$?; tail -40 build/signoff.log; \
		$(MAKE) check-floorplan check-scan check-xprop check-xprop-netlist check-gds-selftest check-handoff-sdc \
			check-handoff-sdc-selftest || status=1; \
		exit $$status

# sign-off of both grades, each from its sources to its views, the sign-off command and its own checks; each
# writes its rows of runs/signoff.csv. Releases 1.0 to 1.2 are rebuilt only at the commit that the README names.
.PHONY: signoff
signoff:
	$(MAKE) grade-signoff GRADE=1000 GRADE_SIGNOFF_ARGS="$(SIGNOFF_ARGS)"; status=$$?; \
		$(MAKE) grade-signoff GRADE=1125 GRADE_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; exit $$status
