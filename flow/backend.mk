VIEWS := $(BUILD)/views
CORNERS := SS TT FF
MODES := func shift
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(KIT)/KLayout/asap7.lyt
BACKEND_TCL := flow/setup.tcl flow/corners.tcl tools/hooks.tcl

export FLOW_VIEWS := $(VIEWS)

.PHONY: cts check-constraints-selftest route final gds views signoff-timing picture-route picture-layout check-gds-selftest

# clock tree and timing repair
# own SRAM clock leaves, the clock gates of wide registers held where placement put them, and a ctl_clk
# delay chain trimmed to a few ps, which the speed grade sets and release 1.0 never does
FLOW_SRAM_LEAVES ?=
FLOW_HOLD_CLOCK_GATES ?=
FLOW_CTL_CLK_TRIM_PS ?=
export FLOW_SRAM_LEAVES FLOW_HOLD_CLOCK_GATES FLOW_CTL_CLK_TRIM_PS
CTS_SETTINGS = $(CLK_PERIOD_PS)$(if $(FLOW_SRAM_LEAVES), sram_leaves=$(FLOW_SRAM_LEAVES))$(if \
	$(FLOW_HOLD_CLOCK_GATES), hold_clock_gates=$(FLOW_HOLD_CLOCK_GATES))$(if $(FLOW_CTL_CLK_TRIM_PS), ctl_clk_trim=$(FLOW_CTL_CLK_TRIM_PS))

$(BUILD)/cts.sha: $(BUILD)/place.def FORCE
	@$(call stamp,$(BUILD)/place.def $(FUNC_SDC) $(BACKEND_TCL) flow/cts.tcl tools/tools.mk $(TECH_FILES),\
		$(CTS_SETTINGS))

$(BUILD)/cts.def: $(BUILD)/cts.sha
	$(call layout,flow/cts.tcl,$(BUILD)/cts.log)
	grep -E "^(cts|balance|ports):" $(BUILD)/cts.log

cts: $(BUILD)/cts.def

# the placement stage's constraint check must fail on an unclocked register that is not a spare
check-constraints-selftest: $(BUILD)/place.def
	$(call layout,flow/check_constraints_selftest.tcl,$(BUILD)/check_constraints_selftest.log)
	grep "^constraints selftest:" $(BUILD)/check_constraints_selftest.log

# global route, repair, detailed route and fill
$(BUILD)/route.sha: $(BUILD)/cts.def FORCE
	@$(call stamp,$(BUILD)/cts.def $(FUNC_SDC) $(BACKEND_TCL) flow/route.tcl tools/tools.mk $(TECH_FILES),$(CLK_PERIOD_PS)$(if \
		$(FLOW_CTL_CLK_TRIM_PS), ctl_clk_trim=$(FLOW_CTL_CLK_TRIM_PS)))

$(BUILD)/route.def: $(BUILD)/route.sha
	$(call layout,flow/route.tcl,$(BUILD)/route.log)
	grep -E "^(route|balance|ports)[-a-z]*:|GRT-9010|GRT-9011" $(BUILD)/route.log

route: $(BUILD)/route.def

# final layout, netlist, parasitics and abstract
$(BUILD)/final.sha: $(BUILD)/route.def FORCE
	@$(call stamp,$(BUILD)/route.def $(FUNC_SDC) $(BACKEND_TCL) flow/finish.tcl flow/south_pins.txt tools/tools.mk \
		$(TECH_FILES),$(CLK_PERIOD_PS))

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_physical.v $(VIEWS)/ddu.lef &: $(BUILD)/final.sha
	$(call layout,flow/finish.tcl,$(BUILD)/final.log)
	grep -E "^(final|finish):" $(BUILD)/final.log

final: $(BUILD)/final.def

# parasitics of the final layout, extracted by OpenROAD as the sign-off command extracts them
$(BUILD)/parasitics.sha: $(BUILD)/final.def FORCE
	@$(call stamp,$(BUILD)/final.def flow/parasitics.tcl flow/setup.tcl $(TECH)/asap7_tech_7m.lef $(TECH)/setRC.tcl \
		$(TECH)/rcx_patterns_7m.rules)

$(BUILD)/final.spef: $(BUILD)/parasitics.sha
	openroad -threads 1 -no_init -no_splash -exit flow/parasitics.tcl > $(BUILD)/parasitics.log 2>&1 \
		|| { tail -20 $(BUILD)/parasitics.log; exit 1; }
	grep "^parasitics:" $(BUILD)/parasitics.log

# GDS with the cells' layouts, held to seven layers
$(BUILD)/gds.sha: $(BUILD)/final.def FORCE
	@$(call stamp,$(BUILD)/final.def flow/gds.py checks/check_gds_layers.py $(TECH)/asap7_tech_7m.lef $(CELL_LEFS) \
		$(MACRO_LEFS) $(CELL_GDS) $(KLAYOUT_TECH))

$(VIEWS)/ddu.gds: $(BUILD)/gds.sha
	mkdir -p $(VIEWS)
	python3 flow/gds.py $(BUILD)/final.def $@.next --technology $(KLAYOUT_TECH) \
		--lef $(TECH)/asap7_tech_7m.lef $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty 'fakeram.*'
	python3 checks/check_gds_layers.py $@.next --technology $(KLAYOUT_TECH)
	mv $@.next $@

gds: $(VIEWS)/ddu.gds

# timing views, one session a corner
$(BUILD)/views.sha: $(BUILD)/final.def $(BUILD)/final.spef FORCE
	@$(call stamp,$(BUILD)/final.def $(BUILD)/final.spef $(FUNC_SDC) $(BACKEND_TCL) flow/views.tcl tools/tools.mk \
		$(TECH_FILES),$(CLK_PERIOD_PS))

$(VIEWS)/ddu_%.lib: $(BUILD)/views.sha
	FLOW_CORNER=$* $(call layout,flow/views.tcl,$(BUILD)/views_$*.log)

$(VIEWS)/ddu.v: $(BUILD)/final.v
	cp $< $@

$(VIEWS)/ddu_physical.v: $(BUILD)/final_physical.v
	cp $< $@

$(VIEWS)/ddu.spef: $(BUILD)/final.spef
	cp $< $@

$(VIEWS)/ddu.pins: flow/south_pins.txt
	mkdir -p $(VIEWS)
	cp $< $@

# the seven-layer technology script and the integration notes go with the views
$(VIEWS)/tech7.tcl: flow/tech7.tcl
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/integration.rst: doc/integration.rst
	mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEWS)/ddu.gds $(VIEWS)/ddu.v $(VIEWS)/ddu_physical.v $(VIEWS)/ddu.lef $(VIEWS)/ddu.pins $(VIEWS)/ddu.spef \
	$(VIEWS)/tech7.tcl $(VIEWS)/integration.rst \
	$(foreach corner,$(CORNERS),$(VIEWS)/ddu_$(corner).lib)

# sign-off slack and electrical checks on the final layout
# the configuration names the placed DEF, so a copy that names the final one is run
$(BUILD)/signoff_final.toml: $(SIGNOFF_CONFIG)
	sed 's|^def = .*|def = "$(BUILD)/final.def"|' $< > $@
	grep -q '^def = "$(BUILD)/final.def"' $@

signoff-timing: $(BUILD)/final.def $(BUILD)/signoff_final.toml
	signoff run $(BUILD)/signoff_final.toml --only slack,electrical -j $(THREADS) > $(BUILD)/signoff_timing.log 2>&1; \
		status=$$?; tail -30 $(BUILD)/signoff_timing.log; exit $$status

# picture of the routed layout
$(BUILD)/picture_route.sha: $(BUILD)/route.def FORCE
	@$(call stamp,$(BUILD)/route.def flow/setup.tcl flow/picture_routed.tcl $(TECH)/asap7_tech_7m.lef)

runs/route.png: $(BUILD)/picture_route.sha
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/route.def FLOW_IMAGE=$@ \
		openroad -threads $(THREADS) -no_init -exit flow/picture_routed.tcl > $(BUILD)/picture_route.log 2>&1 \
		|| { tail -20 $(BUILD)/picture_route.log; exit 1; }

picture-route: runs/route.png

# small picture of the final layout for the README: macros, standard cells and pins, no wires
runs/layout.png: $(BUILD)/final.def flow/picture_layout.py
	python3 flow/picture_layout.py $(BUILD)/final.def $@ --lef $(CELL_LEFS) $(MACRO_LEFS) --width 800

picture-layout: runs/layout.png

# the layer check shown failing on a copy with one shape above M7
check-gds-selftest: $(VIEWS)/ddu.gds
	python3 checks/check_gds_layers.py $< --technology $(KLAYOUT_TECH) --plant $(BUILD)/above_m7.gds
	if python3 checks/check_gds_layers.py $(BUILD)/above_m7.gds --technology $(KLAYOUT_TECH) > $(BUILD)/above_m7.log 2>&1; then \
		cat $(BUILD)/above_m7.log; echo "selftest: the layer check passed a GDS with a shape above M7"; exit 1; fi
	grep -q 'FAIL  1 shapes on V7' $(BUILD)/above_m7.log
	cat $(BUILD)/above_m7.log
	@echo "selftest: check_gds_layers failed on its bad input"

# stand-alone constraints and the static IR drop report
include flow/handoff.mk
