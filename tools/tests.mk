EQCHECK ?= eqcheck
EQCHECK_WALL ?= 600

comma := ,
space := $(subst ,, )
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# slow-corner Liberty as synthesis reads it: $(1) thresholds
liberty_files = $(foreach vt,$(1),$(foreach part,AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz \
	OA_@_SS_nldm_211120.lib.gz SEQ_@_SS_nldm_220123.lib SIMPLE_@_SS_nldm_211120.lib.gz,\
	$(KIT)/lib/NLDM/asap7sc7p5t_$(subst @,$(vt),$(part))))
PLACE_LIBERTY = $(call liberty_files,LVT RVT SLVT) $(MACROS:%=$(KIT)/lib/NLDM/%.lib)
GATE_LIBERTY = $(call liberty_files,RVT)

# reference for eqcheck: $(1) file, $(2) top, $(3) Liberty, $(4) sources, $(5) further options
reference = $(GATESYN) ref --top $(2) $(addprefix --lib ,$(3)) $(5) --threads $(CI_THREADS) \
	--findings $(1).findings -o $(1) $(4) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

# cells for a small wrapper: $(1) netlist, $(2) top, $(3) Liberty, $(4) sources
map_cells = $(GATESYN) --top $(2) $(addprefix --lib ,$(3)) --same-polarity -o $(1) $(4) > $(1).log 2>&1 \
	|| { tail -20 $(1).log; exit 1; }

# netlist of a placed database and its copy without scan outputs: $(1) database, $(2) netlist, $(3) copy
placed_netlist = NETLIST_DB=$(1) NETLIST=$(2) NETLIST_SCANLESS=$(3) $(LAYPNR) -threads $(CI_THREADS) -no_init -no_splash \
	-exit tools/netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# job file, with the inputs in in/ below it: $(1) file, $(2) top, $(3) reference, $(4) netlist, $(5) Liberty,
# $(6) clocks, $(7) further lines
eqcheck_job = printf '%s\n' "input_paths:" "  - ['in/$(3)', 'in/$(3).boxes']" "  - ['in/$(4)', 'in/$(3).boxes']" \
	"verilog_design1_top: '$(2)'" "verilog_design2_top: '$(2)'" "liberty_files: $(call yaml_list,$(5))" \
	"mode: replace" "golden_x: free" "coarse_cells: true" "clock: $(call yaml_list,$(6))" "control_rule: off" $(7) \
	"threads: $(CI_THREADS)" "budget_wall_s: $(EQCHECK_WALL)" "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(1)

# proof in the job's folder: $(1) folder
# eqcheck refuses a path through a link, and build/ can be one, so it runs in the resolved folder. Only exit 0
# passes: a real difference can also end as 2, no answer.
equivalence = cd "$$(realpath $(1))" && start=$$(date +%s) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h Verdict run.log || tail -20 run.log; \
	echo "eqcheck: $(notdir $(1)) exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }

# proof that must fail with a difference at an output: $(1) folder, $(2) output
# exit 2 is no answer and does not count, since a proof that runs out of time names no difference.
equivalence_difference = ( $(call equivalence,$(1)) ) > $(1).log 2>&1; status=$$?; cat $(1).log; \
	test $$status -eq 1 || { echo "selftest: $(notdir $(1)) ended with exit $$status, not 1"; exit 1; }; \
	grep -qF 'Found difference for PO: $(2) ' $(1)/run.log || { echo "selftest: $(notdir $(1)) found no difference at $(2)"; exit 1; }; \
	echo "selftest: $(notdir $(1)) failed on its bad input at $(2)"

# proof that must fail with a difference at some output, where which output the tool names first can vary: $(1) folder
equivalence_any_difference = ( $(call equivalence,$(1)) ) > $(1).log 2>&1; status=$$?; cat $(1).log; \
	test $$status -eq 1 || { echo "selftest: $(notdir $(1)) ended with exit $$status, not 1"; exit 1; }; \
	grep -m 1 -oF 'Found difference for PO: ' $(1)/run.log > /dev/null || { echo "selftest: $(notdir $(1)) found no difference at an output"; exit 1; }; \
	echo "selftest: $(notdir $(1)) failed on its bad input at $$(grep -m 1 -o 'Found difference for PO: [^ ]*' $(1)/run.log | cut -d' ' -f5)"

# clock gate: the RTL's latch model against the kit cell that synthesis reads in its place
$(GATE_PROOF)/in/ref.v: rtl/ddu_clock_gate.sv tools/tests.mk
	mkdir -p $(@D)
	$(call reference,$@,ddu_clock_gate,,$<)

$(GATE_PROOF)/in/cell.v: flow/ddu_clock_gate_icg.sv tools/tests.mk
	mkdir -p $(@D)
	$(call map_cells,$@,ddu_clock_gate,$(GATE_LIBERTY),$<)

$(GATE_PROOF)/job.yaml: $(GATE_PROOF)/in/ref.v $(GATE_PROOF)/in/cell.v
	$(call eqcheck_job,$@,ddu_clock_gate,ref.v,cell.v,$(GATE_LIBERTY),clk)

# placed netlist: the RTL as synthesis reads it against the netlist of the placed database
# PLACE_REFERENCE_RTL can name other sources than the netlist's, to prove two sets of sources equal
PLACE_REFERENCE_RTL ?= $(SYNTH_RTL)

$(PLACE_PROOF)/in/ref.v: $(BUILD)/synth.v tools/tests.mk
	mkdir -p $(@D)
	$(call reference,$@,$(TOP),$(PLACE_LIBERTY),$(PLACE_REFERENCE_RTL),--remove-port scan_out)

# the flow's synthesis again, with tools/stages.tcl in front of its script to write the stages as hints. The
# netlist must come out as the flow's, byte for byte. private keeps these settings off the prerequisites.
$(PLACE_PROOF)/in/synth.v: private GATESYN := $(GATESYN) tools/stages.tcl $(PLACE_PROOF)/in/stages
$(PLACE_PROOF)/in/synth.v: private THREADS := $(CI_THREADS)
$(PLACE_PROOF)/in/synth.v: $(BUILD)/synth.v tools/stages.tcl tools/tests.mk
	rm -rf $(PLACE_PROOF)/in/stages
	mkdir -p $(PLACE_PROOF)/in/stages
	$(call synthesize,$@,$(PARAMETERS))
	@cmp -s $@ $(BUILD)/synth.v || { echo "equivalence: the stages come from a netlist other than $(BUILD)/synth.v"; \
		rm -f $@; exit 1; }

$(PLACE_PROOF)/in/place.v: $(BUILD)/place.def tools/netlist.tcl tools/tests.mk
	mkdir -p $(@D)
	$(call placed_netlist,$(BUILD)/place.odb,$@,$(PLACE_PROOF)/in/place_scanless.v)

$(PLACE_PROOF)/job.yaml: $(PLACE_PROOF)/in/ref.v $(PLACE_PROOF)/in/synth.v $(PLACE_PROOF)/in/place.v
	$(call eqcheck_job,$@,$(TOP),ref.v,place_scanless.v,$(PLACE_LIBERTY),clk ctl_clk,\
		"constants: {scan_en: 0}" "ignored_cells: ['TAPCELL_ASAP7_75t_R']" "hints: ['in/stages']")

# final netlists: the RTL as synthesis reads it against the netlist of the finish stage without its scan outputs
final_job_lines = "constants: {scan_en: 0}" "hints: ['in/stages']"

$(FINAL_PROOF)/in/ref.v: $(BUILD)/synth.v tools/tests.mk
	mkdir -p $(@D)
	$(call reference,$@,$(TOP),$(PLACE_LIBERTY),$(SYNTH_RTL),--remove-port scan_out)

# release 1.0 comes from the same synthesis as the placed netlist, so the placed proof's stages serve
$(FINAL_PROOF)/job.yaml: $(FINAL_PROOF)/in/ref.v $(FINAL_PROOF)/in/final.v $(PLACE_PROOF)/in/synth.v
	rm -rf $(@D)/in/stages
	cp -r $(PLACE_PROOF)/in/stages $(@D)/in/
	$(call eqcheck_job,$@,$(TOP),ref.v,final.v,$(PLACE_LIBERTY),clk ctl_clk,$(final_job_lines))

$(ECO_PROOF)/in/ref.v: $$(ECO_FLOW)/synth.v tools/tests.mk
	mkdir -p $(@D)
	$(call reference,$@,$(TOP),$(PLACE_LIBERTY),$(ECO_SYNTH_RTL),--remove-port scan_out)

$(ECO_PROOF)/in/synth.v: private GATESYN := $(GATESYN) tools/stages.tcl $(ECO_PROOF)/in/stages
$(ECO_PROOF)/in/synth.v: private THREADS := $(CI_THREADS)
$(ECO_PROOF)/in/synth.v: private SYNTH_RTL = $(ECO_SYNTH_RTL)
$(ECO_PROOF)/in/synth.v: $$(ECO_FLOW)/synth.v tools/stages.tcl tools/tests.mk
	rm -rf $(ECO_PROOF)/in/stages
	mkdir -p $(ECO_PROOF)/in/stages
	$(call synthesize,$@,$(PARAMETERS))
	@cmp -s $@ $(ECO_FLOW)/synth.v || { echo "equivalence: the stages come from a netlist other than $(ECO_FLOW)/synth.v"; \
		rm -f $@; exit 1; }

$(ECO_PROOF)/job.yaml: $(ECO_PROOF)/in/ref.v $(ECO_PROOF)/in/synth.v $(ECO_PROOF)/in/final.v
	$(call eqcheck_job,$@,$(TOP),ref.v,final.v,$(PLACE_LIBERTY),clk ctl_clk,$(final_job_lines))

# the ECO's proof on a netlist that differs from the changed RTL
$(ECO_SELFTEST)/job.yaml: $(ECO_PROOF)/job.yaml $(ECO_SELFTEST)/in/final.v
	rm -rf $(@D)/in/stages
	cp -r $(ECO_PROOF)/in/ref.v $(ECO_PROOF)/in/ref.v.boxes $(ECO_PROOF)/in/stages $(@D)/in/
	$(call eqcheck_job,$@,$(TOP),ref.v,final.v,$(PLACE_LIBERTY),clk ctl_clk,$(final_job_lines))

# release 1.2: the same jobs on the netlist of the metal-only change, against the sources with both patches
$(ECO2_PROOF)/in/ref.v: $$(ECO2_FLOW)/synth.v tools/tests.mk
	mkdir -p $(@D)
	$(call reference,$@,$(TOP),$(PLACE_LIBERTY),$(ECO2_SYNTH_RTL),--remove-port scan_out)

$(ECO2_PROOF)/in/synth.v: private GATESYN := $(GATESYN) tools/stages.tcl $(ECO2_PROOF)/in/stages
$(ECO2_PROOF)/in/synth.v: private THREADS := $(CI_THREADS)
$(ECO2_PROOF)/in/synth.v: private SYNTH_RTL = $(ECO2_SYNTH_RTL)
$(ECO2_PROOF)/in/synth.v: $$(ECO2_FLOW)/synth.v tools/stages.tcl tools/tests.mk
	rm -rf $(ECO2_PROOF)/in/stages
	mkdir -p $(ECO2_PROOF)/in/stages
	$(call synthesize,$@,$(PARAMETERS))
	@cmp -s $@ $(ECO2_FLOW)/synth.v || { echo "equivalence: the stages come from a netlist other than $(ECO2_FLOW)/synth.v"; \
		rm -f $@; exit 1; }

$(ECO2_PROOF)/job.yaml: $(ECO2_PROOF)/in/ref.v $(ECO2_PROOF)/in/synth.v $(ECO2_PROOF)/in/final.v
	$(call eqcheck_job,$@,$(TOP),ref.v,final.v,$(PLACE_LIBERTY),clk ctl_clk,$(final_job_lines))

# release 1.2's proof on a netlist that differs from its RTL
$(ECO2_SELFTEST)/job.yaml: $(ECO2_PROOF)/job.yaml $(ECO2_SELFTEST)/in/final.v
	rm -rf $(@D)/in/stages
	cp -r $(ECO2_PROOF)/in/ref.v $(ECO2_PROOF)/in/ref.v.boxes $(ECO2_PROOF)/in/stages $(@D)/in/
	$(call eqcheck_job,$@,$(TOP),ref.v,final.v,$(PLACE_LIBERTY),clk ctl_clk,$(final_job_lines))
