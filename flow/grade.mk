# the 1.125 GHz speed grade: its own sources in rtl_1125/, the release 1.0 stages in a build folder of its own
GRADE_BUILD := build/g1125
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_PERIOD_PS := 888
GRADE_CONFIG := signoff/ddu_1125.toml
GRADE_SIGNOFF_RUN ?= build/signoff/ddu_1125
# core at the RTL freeze: 50% starting utilisation at an aspect of about 2.2, derived in the speed grade's outline record
GRADE_CORE := 260.496 118.80
GRADE_RTL := $(sort $(wildcard rtl_1125/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl_1125/*.sv)))

grade_make = $(MAKE) RTL="$(GRADE_RTL)" BUILD=$(GRADE_FLOW) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_CORE="$(GRADE_CORE)" \
	FLOW_SRAM_LEAVES=1 FLOW_SPARES=1 FLOW_HOLD_CLOCK_GATES=256 FLOW_CTL_CLK_TRIM_PS=3 \
	SIGNOFF_CONFIG=$(GRADE_CONFIG) DESIGN=design_1125.json CHECKS_BUILD=$(GRADE_BUILD)/checks \
	CHECK_PLACED_DEF=$(GRADE_FLOW)/place.def CHECK_PLACED_DB=$(GRADE_FLOW)/place.odb \
	CHECK_SYNTH_NETLIST=$(GRADE_FLOW)/synth.v CHECK_RTL="$(GRADE_RTL)" SIGNOFF_RUN=$(GRADE_SIGNOFF_RUN) \
	CHECK_FLOORPLAN_ARGS="--spares 'spare_*'"

GRADE_STAGES := synth floorplan pdn place early cts route final gds
GRADE_CHECKS := check-floorplan check-scan check-xprop check-xprop-netlist check-gds-selftest check-handoff-sdc \
	check-handoff-sdc-selftest check-constraints-selftest
.PHONY: $(addprefix grade-,$(GRADE_STAGES) $(GRADE_CHECKS)) grade-views grade-signoff grade-test grade-paths \
	grade-equivalence grade-fold-equivalence grade-fold-equivalence-selftest grade-check-spares grade-check-spares-selftest \
	picture-grade

$(addprefix grade-,$(GRADE_STAGES) $(GRADE_CHECKS)): grade-%:
	$(grade_make) $*

# the spare list goes with the views; the power view simulates release 1.2's testbench, as grade-test does
grade-views: $(ECO2_SRC)/applied
	$(grade_make) views $(GRADE_FLOW)/spares.csv
	cp $(GRADE_FLOW)/spares.csv $(GRADE_FLOW)/views/ddu_spares.csv

# spare cells of the final layout against the list that the placement stage wrote, with their untouchable marks
grade_spares = $(grade_make) SPARE_LIST=$(GRADE_FLOW)/spares.csv SPARE_DEF=$(GRADE_FLOW)/final.def \
	SPARE_DB=$(GRADE_FLOW)/final.odb

grade-check-spares:
	$(grade_spares) check-spares

grade-check-spares-selftest:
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

# the speed grade is judged by release 1.2's testbench, which is the locked testbench with both changes' patches
grade-test: $(ECO2_SRC)/applied
	mkdir -p $(CI_BUILD)
	signoff run $(GRADE_CONFIG) --only $(TEST_CHECKS) --out $(CI_BUILD)/grade_test -j $(CI_THREADS) > $(CI_BUILD)/grade_test.log 2>&1; \
		status=$$?; tail -20 $(CI_BUILD)/grade_test.log; test $$status -eq 0 || exit $$status; \
		tail -1 $(CI_BUILD)/grade_test.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' || { echo "grade-test: no verdict"; exit 1; }

# worst placed paths at SS, full paths within 5% of the period
$(GRADE_FLOW)/paths.txt: $(GRADE_FLOW)/place.def flow/path_report.tcl flow/path_summary.py
	FLOW_BUILD=$(GRADE_FLOW) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_REPORT=$(GRADE_FLOW)/paths.rpt FLOW_MARGIN_PS=44 \
		$(call layout,flow/path_report.tcl,$(GRADE_FLOW)/paths.log)
	python3 -B flow/path_summary.py $(GRADE_FLOW)/paths.rpt > $@.next
	mv $@.next $@
	cat $@

grade-paths: $(GRADE_FLOW)/paths.txt

# the speed grade's placed netlist against its own sources
grade-equivalence:
	$(grade_make) CI_BUILD=$(GRADE_BUILD)/ci equivalence

# the same netlist against release 1.0's sources with both changes' patches, which shows the folded sources equal
# to the patched ones; it holds only while rtl_1125/ has no change of its own
grade-fold-equivalence: $(ECO2_SRC)/applied
	$(grade_make) CI_BUILD=$(GRADE_BUILD)/fold PLACE_REFERENCE_RTL="$(ECO2_SYNTH_RTL)" equivalence

# the same proof against release 1.1's sources, which lack CTRL bit 2, must find a difference; the output that the
# proof names first varies, since the bit reaches the SRAM pins and the read value alike
GRADE_FOLD_SELFTEST := $(GRADE_BUILD)/fold_selftest/equivalence/place

grade-fold-equivalence-selftest: $(ECO_SRC)/applied
	$(grade_make) CI_BUILD=$(GRADE_BUILD)/fold_selftest PLACE_REFERENCE_RTL="$(ECO_SYNTH_RTL)" $(GRADE_FOLD_SELFTEST)/job.yaml
	@$(call equivalence_any_difference,$(GRADE_FOLD_SELFTEST))

# picture of the speed grade's final layout, spare cells in orange
runs/grade_layout.png: $(GRADE_FLOW)/final.def flow/picture_layout.py
	python3 flow/picture_layout.py $< $@ --lef $(CELL_LEFS) $(MACRO_LEFS) --width 1200 --mark 'spare_*' ff9900

picture-grade: runs/grade_layout.png
