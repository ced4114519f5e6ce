HANDOFF_CORNER := SS
HANDOFF_THREADS ?= 4
SIGNOFF_RUN ?= build/signoff/ddu
SIGNOFF_CONFIG ?= signoff/ddu.toml

# one SDC for each mode and corner, the slow one without the corner in its name
handoff_sdc = $(VIEWS)/ddu_$(1)$(if $(filter $(HANDOFF_CORNER),$(2)),,_$(2)).sdc
HANDOFF_EXTRACT := $(BUILD)/extract
handoff_spef = $(HANDOFF_EXTRACT)/parasitics/$(1).spef

# Liberty as the sign-off timing reads it
# the sign-off run reads copies of the sequential cells' Liberty in which the clock gates' CLK to GCLK
# fall arc has no condition. With the kit's own, the timer drops that arc in shift mode.
handoff_seq = $(HANDOFF_EXTRACT)/liberty$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
handoff_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz) $(call handoff_seq,$(vt),$(1)) \
	$(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)

HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(call handoff_sdc,$(mode),$(corner))))
HANDOFF_VIEWS := $(HANDOFF_SDC) $(VIEWS)/ddu_ir.rpt

.PHONY: handoff check-handoff-sdc check-handoff-sdc-selftest

# stand-alone SDC
# the reference registers are picked on the parasitics and Liberty that the sign-off timing reads, so the
# sign-off command's extraction, which also writes its copies of the sequential cells' Liberty, is run alone first
$(BUILD)/extract.sha: $(BUILD)/final.def FORCE
	@$(call stamp,$(BUILD)/final.def $(SIGNOFF_CONFIG) signoff/ddu.limits.toml $(TECH)/rcx_patterns_7m.rules)

$(foreach corner,$(CORNERS),$(call handoff_spef,$(corner)) $(foreach vt,RVT LVT SLVT,$(call handoff_seq,$(vt),$(corner)))) &: \
		$(BUILD)/extract.sha
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(HANDOFF_EXTRACT) -j $(THREADS) > $(BUILD)/extract.log 2>&1 \
		|| { tail -20 $(BUILD)/extract.log; exit 1; }

define handoff_sdc_rules
$(BUILD)/handoff_$(1)_$(2).sha: $(BUILD)/final.def $(call handoff_spef,$(2)) \
		$(foreach vt,RVT LVT SLVT,$(call handoff_seq,$(vt),$(2))) FORCE
	@$$(call stamp,$(BUILD)/final.def constraints/ddu_$(1).sdc $(call handoff_spef,$(2)) $(call handoff_liberty,$(2)) \
		flow/handoff_sdc.tcl $(BACKEND_TCL) $(TECH)/asap7_tech_7m.lef,$(1) $(2))

$(call handoff_sdc,$(1),$(2)): $(BUILD)/handoff_$(1)_$(2).sha
	mkdir -p $(VIEWS)
	FLOW_SDC=constraints/ddu_$(1).sdc FLOW_CORNER=$(2) FLOW_SPEF=$(call handoff_spef,$(2)) FLOW_HANDOFF_SDC=$$@ \
		FLOW_LIBERTY="$(call handoff_liberty,$(2))" \
		openroad -threads 1 -no_init -no_splash -exit flow/handoff_sdc.tcl > $(BUILD)/handoff_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(BUILD)/handoff_$(1)_$(2).log; exit 1; }
	grep "^handoff:" $(BUILD)/handoff_$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_sdc_rules,$(mode),$(corner)))))

# power of each instance on the workload, from the sign-off command's power check alone
# the run takes about 11 minutes. Joined with the extraction above, one run took 14.5 minutes against 16 for
# the two, and held the SDC back until the workload had been simulated.
HANDOFF_POWER_RUN := $(BUILD)/signoff_power
HANDOFF_POWER := $(HANDOFF_POWER_RUN)/power/instances.tsv $(HANDOFF_POWER_RUN)/report.json
SIGNOFF_POWER_INPUTS ?= signoff/ddu.limits.toml design.json $(BUILD)/synth.v $(wildcard constraints/*.sdc) $(RTL) \
	$(wildcard sim/*.sv tb/*.sv) $(TECH)/asap7_tech_7m.lef $(TECH)/rcx_patterns_7m.rules

$(BUILD)/signoff_power.sha: $(BUILD)/final.def FORCE
	@$(call stamp,$(BUILD)/final.def $(SIGNOFF_CONFIG) $(SIGNOFF_POWER_INPUTS))

$(HANDOFF_POWER) &: $(BUILD)/signoff_power.sha
	signoff run $(SIGNOFF_CONFIG) --only power --out $(HANDOFF_POWER_RUN) -j $(THREADS) > $(BUILD)/signoff_power.log 2>&1 \
		|| { tail -20 $(BUILD)/signoff_power.log; exit 1; }
	grep -E "^(PASS|figures:)" $(BUILD)/signoff_power.log

# static IR drop on both rails
$(BUILD)/ir.sha: $(BUILD)/final.def $(HANDOFF_POWER) FORCE
	@$(call stamp,$(BUILD)/final.def $(HANDOFF_POWER) $(SIGNOFF_CONFIG) signoff/ddu.limits.toml flow/ir_report.tcl \
		flow/setup.tcl tools/hooks.tcl $(TECH)/asap7_tech_7m.lef $(TECH)/setRC.tcl)

$(VIEWS)/ddu_ir.rpt: $(BUILD)/ir.sha
	mkdir -p $(VIEWS)
	FLOW_SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) FLOW_SIGNOFF_POWER=$(HANDOFF_POWER_RUN) \
		openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit flow/ir_report.tcl > $(BUILD)/ir.log 2>&1 \
		|| { tail -20 $(BUILD)/ir.log; exit 1; }
	grep "^ir:" $(BUILD)/ir.log

handoff: $(HANDOFF_VIEWS)

views: $(HANDOFF_VIEWS)

# each SDC timed by sta alone against the sign-off run's worst slack and the slack of each of its endpoints
handoff_check = python3 -B checks/check_handoff_sdc.py --report $(SIGNOFF_RUN)/report.json --netlist $(BUILD)/final.v \
	--top $(TOP) $(foreach corner,$(CORNERS),--libraries $(corner) $(call handoff_liberty,$(corner)) \
	--spef $(corner) $(call handoff_spef,$(corner))) --jobs 3 --work $(1) \
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),--endpoints $(mode) $(corner) $(SIGNOFF_RUN)/timing/$(mode)/$(corner)/sta.tsv)) \
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),--sdc $(mode) $(corner) \
	$(if $(filter $(mode)_$(corner),$(2)),$(1)/$(notdir $(call handoff_sdc,$(mode),$(corner))),$(call handoff_sdc,$(mode),$(corner)))))

check-handoff-sdc: $(HANDOFF_SDC) $(BUILD)/final.v
	@$(call logged,$(call handoff_check,$(BUILD)/check_handoff_sdc),$(BUILD)/check_handoff_sdc.log)

# the check shown failing on a copy of the FF functional SDC with the hold budget of axil_wdata[0] 20 ps lower
HANDOFF_SELFTEST := $(BUILD)/check_handoff_sdc_selftest

check-handoff-sdc-selftest: $(HANDOFF_SDC) $(BUILD)/final.v
	mkdir -p $(HANDOFF_SELFTEST)
	sed '/-min .*\[get_ports {axil_wdata\[0\]}\]$$/s/^set_input_delay 0\.000000 /set_input_delay -20.000000 /' \
		$(call handoff_sdc,func,FF) > $(HANDOFF_SELFTEST)/$(notdir $(call handoff_sdc,func,FF))
	test "$$(diff $(call handoff_sdc,func,FF) $(HANDOFF_SELFTEST)/$(notdir $(call handoff_sdc,func,FF)) | grep -c '^>')" = 1
	@$(call expect_failure,$(call handoff_check,$(HANDOFF_SELFTEST),func_FF),FAIL  hold func FF,$(HANDOFF_SELFTEST)/check_handoff_sdc.log)
	grep "^check_handoff_sdc:" $(HANDOFF_SELFTEST)/check_handoff_sdc.log
