# the two speed grades, each from its own sources through the release 1.0 stages in a build folder of its own:
# GRADE=1125 from rtl_1125/ on its own outline, GRADE=1000 from release 1.0's sources with the changes in eco/
# on release 1.0's outline
GRADE ?= 1125
ifeq ($(GRADE),1125)
GRADE_PERIOD_PS := 888
# core at the RTL freeze: 50% starting utilisation at an aspect of about 2.2, derived in the speed grade's outline record
GRADE_CORE := 260.496 118.80
GRADE_RTL := $(sort $(wildcard rtl_1125/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl_1125/*.sv)))
GRADE_DESIGN := design_1125.json
GRADE_PICTURE := runs/grade_layout.png
else ifeq ($(GRADE),1000)
GRADE_PERIOD_PS := 1000
GRADE_CORE :=
GRADE_RTL = $(ECO3_RTL)
GRADE_DESIGN := eco/port_acceptance/design.json
GRADE_PICTURE := runs/grade_1000_layout.png
else
$(error GRADE must be 1125 or 1000)
endif
GRADE_BUILD := build/g$(GRADE)
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_CONFIG := signoff/ddu_$(GRADE).toml
GRADE_SIGNOFF_RUN ?= build/signoff/ddu_$(GRADE)

grade_make = $(MAKE) RTL="$(GRADE_RTL)" BUILD=$(GRADE_FLOW) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) $(if $(GRADE_CORE),FLOW_CORE="$(GRADE_CORE)") \
	FLOW_SRAM_LEAVES=1 FLOW_SPARES=1 FLOW_HOLD_CLOCK_GATES=256 FLOW_CTL_CLK_TRIM_PS=3 \
	SIGNOFF_CONFIG=$(GRADE_CONFIG) DESIGN=$(GRADE_DESIGN) CHECKS_BUILD=$(GRADE_BUILD)/checks \
	CHECK_PLACED_DEF=$(GRADE_FLOW)/place.def CHECK_PLACED_DB=$(GRADE_FLOW)/place.odb \
	CHECK_SYNTH_NETLIST=$(GRADE_FLOW)/synth.v CHECK_RTL="$(GRADE_RTL)" SIGNOFF_RUN=$(GRADE_SIGNOFF_RUN) \
	CHECK_FLOORPLAN_ARGS="--spares 'spare_*'" SIGNOFF_POWER_INPUTS="$(GRADE_POWER_INPUTS)"
GRADE_POWER_INPUTS = signoff/ddu.limits.toml signoff/ddu_1125.limits.toml $(GRADE_DESIGN) $(GRADE_FLOW)/synth.v \
	$(wildcard constraints/*.sdc) $(GRADE_RTL) $(wildcard sim/*.sv) $(ECO3_SRC)/applied $(TECH)/asap7_tech_7m.lef \
	$(TECH)/rcx_patterns_7m.rules

GRADE_STAGES := synth floorplan pdn place early cts route final gds
GRADE_CHECKS := check-floorplan check-scan check-xprop check-xprop-netlist check-gds-selftest check-handoff-sdc \
	check-handoff-sdc-selftest check-constraints-selftest
.PHONY: $(addprefix grade-,$(GRADE_STAGES) $(GRADE_CHECKS)) grade-views grade-signoff grade-test grade-paths \
	grade-equivalence grade-fold-equivalence grade-fold-equivalence-selftest grade-check-spares grade-check-spares-selftest \
	picture-grade

$(addprefix grade-,$(GRADE_STAGES) $(GRADE_CHECKS)): grade-%: $(ECO3_SRC)/applied
	$(grade_make) $*

# the spare list goes with the views; the power view simulates the testbench with the changes in eco/, as grade-test does
grade-views: $(ECO3_SRC)/applied
	$(grade_make) views $(GRADE_FLOW)/spares.csv
	cp $(GRADE_FLOW)/spares.csv $(GRADE_FLOW)/views/ddu_spares.csv

# spare cells of the final layout against the list that the placement stage wrote, with their untouchable marks
grade_spares = $(grade_make) SPARE_LIST=$(GRADE_FLOW)/spares.csv SPARE_DEF=$(GRADE_FLOW)/final.def \
	SPARE_DB=$(GRADE_FLOW)/final.odb

grade-check-spares: $(ECO3_SRC)/applied
	$(grade_spares) check-spares

grade-check-spares-selftest: $(ECO3_SRC)/applied
	$(grade_spares) check-spares-selftest

# every stage to the hand-off views, the sign-off command in both modes, then the project's own checks
GRADE_SIGNOFF_ARGS ?=
GRADE_OWN_CHECKS := $(addprefix grade-,$(GRADE_CHECKS)) grade-check-spares grade-check-spares-selftest

grade-signoff: grade-views
	mkdir -p $(dir $(GRADE_SIGNOFF_RUN))
	signoff run $(GRADE_CONFIG) $(GRADE_SIGNOFF_ARGS) --out $(GRADE_SIGNOFF_RUN) -j $(THREADS) > $(GRADE_SIGNOFF_RUN).log 2>&1; \
		status=$$?; tail -40 $(GRADE_SIGNOFF_RUN).log; \
		$(MAKE) -k $(GRADE_OWN_CHECKS) || status=1; \
		exit $$status

# each grade is judged by the locked testbench with the patches of the changes in eco/
grade-test: $(ECO3_SRC)/applied
	mkdir -p $(CI_BUILD)
	signoff run $(GRADE_CONFIG) --only $(TEST_CHECKS) --out $(CI_BUILD)/grade_test_$(GRADE) -j $(CI_THREADS) \
		> $(CI_BUILD)/grade_test_$(GRADE).log 2>&1; status=$$?; tail -20 $(CI_BUILD)/grade_test_$(GRADE).log; \
		test $$status -eq 0 || exit $$status; tail -1 $(CI_BUILD)/grade_test_$(GRADE).log \
		| grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' || { echo "grade-test: no verdict"; exit 1; }

# worst placed paths at SS, full paths within 5% of the period
$(GRADE_FLOW)/paths.txt: $(GRADE_FLOW)/place.def flow/path_report.tcl flow/path_summary.py
	FLOW_BUILD=$(GRADE_FLOW) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_REPORT=$(GRADE_FLOW)/paths.rpt \
		FLOW_MARGIN_PS=$$(( $(GRADE_PERIOD_PS) / 20 )) \
		$(call layout,flow/path_report.tcl,$(GRADE_FLOW)/paths.log)
	python3 -B flow/path_summary.py $(GRADE_FLOW)/paths.rpt > $@.next
	mv $@.next $@
	cat $@

grade-paths: $(GRADE_FLOW)/paths.txt

# the grade's placed netlist against its own sources
grade-equivalence: $(ECO3_SRC)/applied
	$(grade_make) CI_BUILD=$(GRADE_BUILD)/ci equivalence

# the 1.125 GHz grade's netlist against release 1.0's sources with the changes' patches, which shows the folded
# sources equal to the patched ones; it holds only while rtl_1125/ has no change of its own
grade-fold-equivalence: $(ECO3_SRC)/applied
	$(grade_make) CI_BUILD=$(GRADE_BUILD)/fold PLACE_REFERENCE_RTL="$(ECO3_SYNTH_RTL)" equivalence

# the same proof against release 1.2's sources, which lack the third change, must find a difference; the output
# that the proof names first may vary
GRADE_FOLD_SELFTEST := $(GRADE_BUILD)/fold_selftest/equivalence/place

grade-fold-equivalence-selftest: $(ECO2_SRC)/applied $(ECO3_SRC)/applied
	$(grade_make) CI_BUILD=$(GRADE_BUILD)/fold_selftest PLACE_REFERENCE_RTL="$(ECO2_SYNTH_RTL)" $(GRADE_FOLD_SELFTEST)/job.yaml
	@$(call equivalence_any_difference,$(GRADE_FOLD_SELFTEST))

# picture of the grade's final layout, spare cells in orange
$(GRADE_PICTURE): $(GRADE_FLOW)/final.def flow/picture_layout.py
	python3 flow/picture_layout.py $< $@ --lef $(CELL_LEFS) $(MACRO_LEFS) --width 1200 --mark 'spare_*' ff9900

picture-grade: $(GRADE_PICTURE)
