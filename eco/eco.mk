# engineering changes on the release 1.0 layout, applied in this order
ECO_CHANGES ?= writeback_pending
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/ddu_eco.toml
ECO_PATCHES := $(foreach change,$(ECO_CHANGES),eco/$(change)/change.patch)

.PHONY: eco-src eco-test eco-synth eco-route check-base check-base-selftest

# the release 1.0 sources with the changes' patches, in the build folder
$(ECO_BUILD)/src.sha: FORCE
	@$(call stamp,$(RTL) $(wildcard tb/*.sv) $(ECO_PATCHES),$(ECO_CHANGES))

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	printf '%s\n' $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied

# testbench and design checks on the changed sources
eco-test: $(ECO_SRC)/applied
	mkdir -p $(CI_BUILD)
	signoff run $(ECO_CONFIG) --only $(TEST_CHECKS) --out $(CI_BUILD)/eco_test -j $(CI_THREADS) > $(CI_BUILD)/eco_test.log 2>&1; \
		status=$$?; tail -20 $(CI_BUILD)/eco_test.log; test $$status -eq 0 || exit $$status; \
		tail -1 $(CI_BUILD)/eco_test.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' || { echo "eco-test: no verdict"; exit 1; }

# synthesis of the changed sources with the release's settings
ECO_FLOW := $(ECO_BUILD)/flow
ECO_SYNTH_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SYNTH_RTL))

$(ECO_FLOW)/synth.sha: $(ECO_SRC)/applied $(TECH_FILES) FORCE
	@$(call stamp,$(ECO_SYNTH_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(TECH)/asap7_tech_7m.lef $(TECH)/setRC.tcl,\
		$(TOP) $(PARAMETERS) $(DONT_USE) $(MACROS))

$(ECO_FLOW)/synth.v: private SYNTH_RTL := $(ECO_SYNTH_RTL)
$(ECO_FLOW)/synth.v: $(ECO_FLOW)/synth.sha
	$(call synthesize,$@,$(PARAMETERS))
	grep -E "^(cells|registers|area|worst slack)" $@.results.txt

eco-synth: $(ECO_FLOW)/synth.v

# fan-in cones of the changed registers in the changed netlist
ECO_CONES := $(foreach change,$(ECO_CHANGES),$(ECO_FLOW)/cone_$(change).tcl)

$(ECO_FLOW)/cone_%.tcl: $(ECO_FLOW)/synth.v eco/%/registers.txt flow/eco_cone.py
	python3 -B flow/eco_cone.py $< --top $(TOP) --registers $$(grep -v '^#' eco/$*/registers.txt) \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --out $@

# the ECO stage on the release 1.0 layout
$(ECO_FLOW)/eco.sha: $(BUILD)/final.def $(BUILD)/final.spef $(ECO_CONES) FORCE
	@$(call stamp,$(BUILD)/final.def $(BUILD)/final.spef $(ECO_CONES) $(BACKEND_TCL) flow/eco.tcl flow/spares.tcl tools/tools.mk \
		$(TECH_FILES),$(ECO_CHANGES))

$(ECO_FLOW)/route.def $(ECO_FLOW)/spares.csv &: $(ECO_FLOW)/eco.sha
	FLOW_BUILD=$(ECO_FLOW) FLOW_ECO_MODE=cones FLOW_ECO_BASE=$(BUILD)/final.odb FLOW_ECO_BASE_SPEF=$(BUILD)/final.spef \
		FLOW_ECO_CHANGES="$(ECO_CHANGES)" FLOW_ECO_CONES="$(ECO_CONES)" $(call layout,flow/eco.tcl,$(ECO_FLOW)/eco.log)
	grep "^eco:" $(ECO_FLOW)/eco.log | grep -v "placed\|removed "

eco-route: $(ECO_FLOW)/route.def

# the rebuilt start layout held to release 1.0's record
BASE_RUN := build/signoff/base
BASE_FIGURES := placed_cells setup_slack_ns hold_slack_ns

$(BASE_RUN)/report.json: $(BUILD)/final.def $(BUILD)/synth.v
	signoff run signoff/ddu.toml --only placement,slack --out $(BASE_RUN) -j $(HANDOFF_THREADS) > build/signoff_base.log 2>&1; \
		status=$$?; tail -5 build/signoff_base.log; test $$status -eq 0 || rm -f $@; exit $$status

base_check = python3 -B checks/check_base.py --record eco/release_1.0.txt --release 1.0 --files $(1) --report $(2) \
	--figures $(BASE_FIGURES)

check-base: $(BASE_RUN)/report.json
	@$(call logged,$(call base_check,$(BUILD)/final.def $(BUILD)/final.v,$<),build/check_base.log)

# the check shown failing on a report whose setup slack is 1 ps lower
check-base-selftest: $(BASE_RUN)/report.json
	mkdir -p build/check_base_selftest
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["setup_slack_ns"] -= 0.001; \
		json.dump(r, open(sys.argv[2], "w"))' $< build/check_base_selftest/report.json
	@$(call expect_failure,$(call base_check,$(BUILD)/final.def $(BUILD)/final.v,build/check_base_selftest/report.json),FAIL  setup_slack_ns,build/check_base_selftest/check_base.log)

# release 1.1: the views of the ECO's layout, by the release 1.0 rules in a folder of its own
ECO_RUN := build/signoff/ddu_eco
ECO_CHECKS := build/eco/checks
eco_make = $(MAKE) BUILD=$(ECO_FLOW) SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_RUN=$(ECO_RUN) -o $(ECO_FLOW)/route.def \
	CHECKS_BUILD=$(ECO_CHECKS) CHECK_PLACED_DEF=$(ECO_FLOW)/final.def CHECK_PLACED_DB=$(ECO_FLOW)/final.odb \
	CHECK_FLOORPLAN_ARGS="--final --spares 'spare_*'" \
	CHECK_SYNTH_NETLIST=$(ECO_FLOW)/final.v CHECK_RTL="$(wildcard $(ECO_SRC)/rtl/*.sv)" \
	SIGNOFF_POWER_INPUTS="signoff/ddu.limits.toml eco/design.json $(ECO_FLOW)/synth.v $(wildcard constraints/*.sdc) \
		$(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv sim/*.sv) $(TECH)/asap7_tech_7m.lef $(TECH)/rcx_patterns_7m.rules"

.PHONY: eco-views

# the spare list goes with the views
eco-views: $(ECO_FLOW)/route.def
	$(eco_make) views
	cp $(ECO_FLOW)/spares.csv $(ECO_FLOW)/views/ddu_spares.csv

# the project's own checks on the ECO's layout
ECO_LAYOUT_CHECKS := check-floorplan check-scan check-xprop check-xprop-netlist check-gds-selftest check-handoff-sdc \
	check-handoff-sdc-selftest
ECO_OWN_CHECKS := check-base-selftest check-spares check-spares-selftest eco-equivalence eco-equivalence-selftest

.PHONY: eco-checks eco-test-selftest picture-eco

eco-checks:
	status=0; $(eco_make) -k $(ECO_LAYOUT_CHECKS) || status=1; $(MAKE) -k $(ECO_OWN_CHECKS) || status=1; exit $$status

# the bit 3 tests shown failing on release 1.0's RTL and on wrong versions of the change
eco-test-selftest:
	SELFTEST_OUT=$(ECO_BUILD)/selftest CI_THREADS=$(CI_THREADS) sh eco/writeback_pending/selftest.sh

# whole sign-off of release 1.1: the start layout rebuilt and held to release 1.0, the ECO and its views,
# the sign-off command, then the project's own checks
.PHONY: signoff-eco
signoff-eco:
	$(MAKE) $(BUILD)/final.def $(BUILD)/final.spef $(ECO_FLOW)/synth.v
	$(MAKE) -j 2 check-base eco-views
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_RUN) -j $(THREADS) > build/signoff_eco.log 2>&1; \
		status=$$?; tail -40 build/signoff_eco.log; $(MAKE) eco-checks || status=1; exit $$status

# picture of the ECO's layout: the changed cells red, the spare cells orange
runs/eco_layout.png: $(ECO_FLOW)/final.def flow/picture_layout.py
	python3 flow/picture_layout.py $< $@ --lef $(CELL_LEFS) $(MACRO_LEFS) --width 1200 --mark 'eco_*' ff2020 \
		--mark 'spare_*' ff9900

picture-eco: runs/eco_layout.png

# release 1.2: CTRL bit 2 on the release 1.1 layout, in metal alone
ECO2_CHANGES := writeback_pending writeback_disable
ECO2_BUILD := build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_CONFIG := signoff/ddu_eco2.toml
ECO2_PATCHES := $(foreach change,$(ECO2_CHANGES),eco/$(change)/change.patch)

.PHONY: eco2-src eco2-test eco2-test-selftest check-eco-base check-eco-base-selftest

$(ECO2_BUILD)/src.sha: FORCE
	@$(call stamp,$(RTL) $(wildcard tb/*.sv) $(ECO2_PATCHES),$(ECO2_CHANGES))

$(ECO2_SRC)/applied: $(ECO2_BUILD)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	printf '%s\n' $(ECO2_PATCHES) > $@

eco2-src: $(ECO2_SRC)/applied

eco2-test: $(ECO2_SRC)/applied
	mkdir -p $(CI_BUILD)
	signoff run $(ECO2_CONFIG) --only $(TEST_CHECKS) --out $(CI_BUILD)/eco2_test -j $(CI_THREADS) > $(CI_BUILD)/eco2_test.log 2>&1; \
		status=$$?; tail -20 $(CI_BUILD)/eco2_test.log; test $$status -eq 0 || exit $$status; \
		tail -1 $(CI_BUILD)/eco2_test.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' || { echo "eco2-test: no verdict"; exit 1; }

# the bit 2 tests shown failing on release 1.1's RTL and on wrong versions of the change
eco2-test-selftest:
	SELFTEST_OUT=$(ECO2_BUILD)/selftest CI_THREADS=$(CI_THREADS) sh eco/writeback_disable/selftest.sh

# the return buffer's judgement and the AXI4-Lite readies under rst_n, after both earlier changes. Both grades
# are laid out afresh from sources with this change, so the ECO stages of releases 1.1 and 1.2 are not rebuilt.
ECO3_CHANGES := writeback_pending writeback_disable port_acceptance
ECO3_BUILD := build/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := $(foreach change,$(ECO3_CHANGES),eco/$(change)/change.patch)
ECO3_RTL = $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL))
ECO3_SYNTH_RTL = $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(SYNTH_RTL))

.PHONY: eco3-src eco3-test-selftest

$(ECO3_BUILD)/src.sha: FORCE
	@$(call stamp,$(RTL) $(wildcard tb/*.sv) $(ECO3_PATCHES),$(ECO3_CHANGES))

$(ECO3_SRC)/applied: $(ECO3_BUILD)/src.sha
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	printf '%s\n' $(ECO3_PATCHES) > $@

eco3-src: $(ECO3_SRC)/applied

# the new tests shown failing on release 1.2's RTL
eco3-test-selftest:
	SELFTEST_OUT=$(ECO3_BUILD)/selftest CI_THREADS=$(CI_THREADS) sh eco/port_acceptance/selftest.sh

# synthesis of the release 1.2 sources with the release's settings, for the equivalence checks
ECO2_FLOW := $(ECO2_BUILD)/flow
ECO2_SYNTH_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(SYNTH_RTL))

$(ECO2_FLOW)/synth.sha: $(ECO2_SRC)/applied $(TECH_FILES) FORCE
	@$(call stamp,$(ECO2_SYNTH_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(TECH)/asap7_tech_7m.lef $(TECH)/setRC.tcl,\
		$(TOP) $(PARAMETERS) $(DONT_USE) $(MACROS))

$(ECO2_FLOW)/synth.v: private SYNTH_RTL := $(ECO2_SYNTH_RTL)
$(ECO2_FLOW)/synth.v: $(ECO2_FLOW)/synth.sha
	$(call synthesize,$@,$(PARAMETERS))
	grep -E "^(cells|registers|area|worst slack)" $@.results.txt

eco2-synth: $(ECO2_FLOW)/synth.v

# the ECO stage in its metal mode, on the release 1.1 layout
# the plan finds the start nets and the spares, the wiring step cuts the moved pins' wiring back, a scratch
# session routes the new branches up to M4 with every other net held, and the stage checks and saves the result
ECO2_PATCH := eco/writeback_disable/patch.py
ECO2_SCRIPTS := flow/eco_points.py flow/eco_netlist.py flow/eco_wires.py flow/eco_scratch.tcl flow/eco.tcl flow/spares.tcl \
	flow/setup.tcl tools/hooks.tcl tools/tools.mk checks/layout.py

$(ECO2_FLOW)/eco.sha: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/spares.csv FORCE
	@$(call stamp,$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/spares.csv $(ECO2_PATCH) $(ECO2_SCRIPTS) \
		$(TECH_FILES),$(ECO2_CHANGES))

$(ECO2_FLOW)/route.def $(ECO2_FLOW)/spares.csv $(ECO2_FLOW)/register.txt $(ECO2_FLOW)/plan.tcl &: $(ECO2_FLOW)/eco.sha
	rm -rf $(ECO2_FLOW)/scratch && mkdir -p $(ECO2_FLOW)/scratch
	python3 -B flow/eco_points.py --netlist $(ECO_FLOW)/final.v --def $(ECO_FLOW)/final.def --spares $(ECO_FLOW)/spares.csv \
		--patch $(ECO2_PATCH) --change writeback_disable --liberty $(KIT)/lib/NLDM --lef $(CELL_LEFS) $(MACRO_LEFS) \
		--out $(ECO2_FLOW)/plan.json --spare-list $(ECO2_FLOW)/spares.csv > $(ECO2_FLOW)/points.log 2>&1 \
		|| { tail -5 $(ECO2_FLOW)/points.log; exit 1; }
	python3 -B flow/eco_wires.py patch --def $(ECO_FLOW)/final.def --plan $(ECO2_FLOW)/plan.json \
		--tech-lef $(TECH)/asap7_tech_7m.lef --lef $(CELL_LEFS) $(MACRO_LEFS) --report $(ECO2_FLOW)/wires.json \
		--branches $(ECO2_FLOW)/branches.tcl --out $(ECO2_FLOW)/patched.def > $(ECO2_FLOW)/wires.log 2>&1 \
		|| { tail -5 $(ECO2_FLOW)/wires.log; exit 1; }
	FLOW_BUILD=$(ECO2_FLOW)/scratch FLOW_ECO_PATCHED=$(ECO2_FLOW)/patched.def FLOW_ECO_BRANCHES=$(ECO2_FLOW)/branches.tcl \
		FLOW_ECO_SCRATCH_DEF=$(ECO2_FLOW)/scratch/routed.def $(call layout,flow/eco_scratch.tcl,$(ECO2_FLOW)/scratch.log)
	python3 -B flow/eco_wires.py splice --def $(ECO2_FLOW)/patched.def --routed $(ECO2_FLOW)/scratch/routed.def \
		--tech-lef $(TECH)/asap7_tech_7m.lef --report $(ECO2_FLOW)/wires.json --out $(ECO2_FLOW)/spliced.def \
		> $(ECO2_FLOW)/splice.log 2>&1 || { tail -5 $(ECO2_FLOW)/splice.log; exit 1; }
	FLOW_BUILD=$(ECO2_FLOW) FLOW_ECO_MODE=metal FLOW_ECO_SPLICED=$(ECO2_FLOW)/spliced.def \
		$(call layout,flow/eco.tcl,$(ECO2_FLOW)/eco.log)
	cat $(ECO2_FLOW)/points.log $(ECO2_FLOW)/wires.log
	grep "^eco" $(ECO2_FLOW)/scratch.log $(ECO2_FLOW)/eco.log

eco2-route: $(ECO2_FLOW)/route.def

# release 1.2: the views of the patched layout, by the release 1.0 rules in a folder of its own
ECO2_RUN := build/signoff/ddu_eco2
ECO2_CHECKS := build/eco2/checks
eco2_make = $(MAKE) BUILD=$(ECO2_FLOW) SIGNOFF_CONFIG=$(ECO2_CONFIG) SIGNOFF_RUN=$(ECO2_RUN) -o $(ECO2_FLOW)/route.def \
	CHECKS_BUILD=$(ECO2_CHECKS) CHECK_PLACED_DEF=$(ECO2_FLOW)/final.def CHECK_PLACED_DB=$(ECO2_FLOW)/final.odb \
	CHECK_FLOORPLAN_ARGS="--final --spares 'spare_*'" \
	CHECK_SYNTH_NETLIST=$(ECO2_FLOW)/final.v CHECK_RTL="$(wildcard $(ECO2_SRC)/rtl/*.sv)" \
	SIGNOFF_POWER_INPUTS="signoff/ddu.limits.toml eco/writeback_disable/design.json $(ECO2_FLOW)/synth.v \
		$(wildcard constraints/*.sdc) $(wildcard $(ECO2_SRC)/rtl/*.sv $(ECO2_SRC)/tb/*.sv sim/*.sv) \
		$(TECH)/asap7_tech_7m.lef $(TECH)/rcx_patterns_7m.rules"

.PHONY: eco2-route eco2-views eco2-checks eco2-timing picture-eco2 signoff-releases

eco2-views: $(ECO2_FLOW)/route.def
	$(eco2_make) views
	cp $(ECO2_FLOW)/spares.csv $(ECO2_FLOW)/views/ddu_spares.csv

# the project's own checks on the release 1.2 layout
ECO2_LAYOUT_CHECKS := check-floorplan check-scan check-xprop check-xprop-netlist check-ctrl-bit-netlist check-gds-selftest \
	check-handoff-sdc check-handoff-sdc-selftest
ECO2_OWN_CHECKS := check-base-selftest check-eco-base-selftest check-spares-eco2 check-spares-eco2-selftest \
	check-ctrl-bit-selftest eco2-equivalence eco2-equivalence-selftest

eco2-checks:
	status=0; $(eco2_make) -k $(ECO2_LAYOUT_CHECKS) || status=1; $(MAKE) -k $(ECO2_OWN_CHECKS) || status=1; exit $$status

# setup and hold through the changed pins: the start, the patch before routing, and the end
ECO2_TIMING := $(ECO2_FLOW)/timing.log
eco2_timing = FLOW_BUILD=$(ECO2_FLOW) FLOW_ECO_PINS=$(ECO2_FLOW)/plan.tcl FLOW_ECO_TIMING_STAGE=$(1) \
	FLOW_ECO_TIMING_LAYOUT=$(2) $(3) $(call layout,flow/eco_timing.tcl,$(ECO2_FLOW)/timing_$(1).log)

$(ECO2_TIMING): $(ECO2_FLOW)/final.spef flow/eco_timing.tcl
	$(call eco2_timing,start,$(ECO_FLOW)/final.odb,FLOW_ECO_TIMING_SPEF=$(ECO_FLOW)/final.spef)
	$(call eco2_timing,placed,$(ECO2_FLOW)/patched.def,)
	$(call eco2_timing,end,$(ECO2_FLOW)/final.odb,FLOW_ECO_TIMING_SPEF=$(ECO2_FLOW)/final.spef)
	grep -h "^eco_timing" $(ECO2_FLOW)/timing_start.log $(ECO2_FLOW)/timing_placed.log $(ECO2_FLOW)/timing_end.log > $@
	cat $@

eco2-timing: $(ECO2_TIMING)

# the views' own make builds the SPEF, so the rule stands only outside it
ifneq ($(BUILD),$(ECO2_FLOW))
$(ECO2_FLOW)/final.spef: $(ECO2_FLOW)/route.def
	$(eco2_make) $@
endif

# whole sign-off of release 1.2: release 1.0 rebuilt and held to its record, the release 1.1 ECO held to
# release 1.1, the release 1.2 patch and its views, the sign-off command, then the project's own checks
signoff-releases:
	$(MAKE) $(BUILD)/final.def $(BUILD)/final.spef $(ECO_FLOW)/synth.v $(ECO2_FLOW)/synth.v
	$(MAKE) -j 2 check-base eco-views
	$(MAKE) check-eco-base
	$(MAKE) eco2-views eco2-timing eco-timing
	signoff run $(ECO2_CONFIG) $(SIGNOFF_ARGS) --out $(ECO2_RUN) -j $(THREADS) > build/signoff_eco2.log 2>&1; \
		status=$$?; tail -40 build/signoff_eco2.log; $(MAKE) eco2-checks || status=1; exit $$status

# picture of the release 1.2 layout: the spares in use red, the free spares orange
runs/eco2_layout.png: $(ECO2_FLOW)/final.def $(ECO2_FLOW)/spares.csv flow/picture_layout.py
	python3 flow/picture_layout.py $< $@ --lef $(CELL_LEFS) $(MACRO_LEFS) --width 1200 \
		$$(awk -F, 'NR > 1 && $$6 != "free" { printf "--mark %s ff2020 ", $$1 }' $(ECO2_FLOW)/spares.csv) --mark 'spare_*' ff9900

picture-eco2: runs/eco2_layout.png
# the rebuilt release 1.1 layout held to its record, the start of release 1.2
ECO_BASE_RUN := build/signoff/eco_base
ECO_BASE_CHECKS := placement,routing,slack
ECO_BASE_FIGURES := placed_cells wire_length_um setup_slack_ns hold_slack_ns

# the finish stage's own rule makes them inside the ECO's make, so this one must stay out of it
ifneq ($(BUILD),$(ECO_FLOW))
$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v &: $(ECO_FLOW)/route.def
	$(eco_make) $(ECO_FLOW)/final.def
endif

$(ECO_BASE_RUN)/report.json: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v
	signoff run $(ECO_CONFIG) --only $(ECO_BASE_CHECKS) --out $(ECO_BASE_RUN) -j $(THREADS) \
		> build/signoff_eco_base.log 2>&1; status=$$?; tail -5 build/signoff_eco_base.log; test $$status -eq 0 || rm -f $@; \
		exit $$status

eco_base_check = python3 -B checks/check_base.py --record eco/release_1.1.txt --release 1.1 --files $(1) --report $(2) \
	--figures $(ECO_BASE_FIGURES)

check-eco-base: $(ECO_BASE_RUN)/report.json
	@$(call logged,$(call eco_base_check,$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v,$<),build/check_eco_base.log)

# the check shown failing on a report whose wire is 1 um longer
check-eco-base-selftest: $(ECO_BASE_RUN)/report.json
	mkdir -p build/check_eco_base_selftest
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["wire_length_um"] += 1; \
		json.dump(r, open(sys.argv[2], "w"))' $< build/check_eco_base_selftest/report.json
	@$(call expect_failure,$(call eco_base_check,$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v,build/check_eco_base_selftest/report.json),FAIL  wire_length_um,build/check_eco_base_selftest/check_eco_base.log)

# spare cells of the release 1.2 layout against their list, the used ones on their nets, every start cell kept
ECO2_SPARE_LIST ?= $(ECO2_FLOW)/spares.csv
ECO2_SPARE_DEF ?= $(ECO2_FLOW)/final.def
ECO2_SPARE_START ?= $(ECO_FLOW)/final.def
ECO2_CHECKS ?= $(ECO2_BUILD)/checks
ECO2_SPARE_SELFTEST := $(ECO2_CHECKS)/spares_selftest

.PHONY: check-spares-eco2 check-spares-eco2-selftest

eco2_spares_check = $(call spares_check,$(1),$(2)) --start $(ECO2_SPARE_START)

check-spares-eco2: $(ECO2_SPARE_LIST) $(ECO2_SPARE_DEF) $(ECO2_SPARE_START)
	mkdir -p $(ECO2_CHECKS)
	@$(call logged,$(call eco2_spares_check,$(ECO2_SPARE_LIST),$(ECO2_SPARE_DEF)),$(ECO2_CHECKS)/spares.log)

# a copy with one more spare NAND2 in use must pass, and the bad copies around it must fail
check-spares-eco2-selftest: $(ECO2_SPARE_LIST) $(ECO2_SPARE_DEF) $(ECO2_SPARE_START)
	mkdir -p $(ECO2_SPARE_SELFTEST)
	python3 -B checks/mutate.py spare-used $(ECO2_SPARE_LIST) $(ECO2_SPARE_SELFTEST)/used.csv
	for fault in spare-used spare-used-open spare-used-tied spare-cluster-gone; do \
		python3 -B checks/mutate.py $$fault $(ECO2_SPARE_DEF) $(ECO2_SPARE_SELFTEST)/$$fault.def || exit 1; done
	python3 -B checks/mutate.py spare-cluster-gone $(ECO2_SPARE_LIST) $(ECO2_SPARE_SELFTEST)/spare-cluster-gone.csv
	$(call eco2_spares_check,$(ECO2_SPARE_SELFTEST)/used.csv,$(ECO2_SPARE_SELFTEST)/spare-used.def) \
		> $(ECO2_SPARE_SELFTEST)/used.log 2>&1 || { echo "selftest: the copy with a used NAND2 failed, see $(ECO2_SPARE_SELFTEST)/used.log"; exit 1; }
	@echo "selftest: used passed on its good copy"
	@$(call expect_failure,$(call eco2_spares_check,$(ECO2_SPARE_LIST),$(ECO2_SPARE_SELFTEST)/spare-used.def),FAIL  outputs open,$(ECO2_SPARE_SELFTEST)/listed_free.log)
	@$(call expect_failure,$(call eco2_spares_check,$(ECO2_SPARE_SELFTEST)/used.csv,$(ECO2_SPARE_SELFTEST)/spare-used-open.def),FAIL  used outputs,$(ECO2_SPARE_SELFTEST)/output_open.log)
	@$(call expect_failure,$(call eco2_spares_check,$(ECO2_SPARE_SELFTEST)/used.csv,$(ECO2_SPARE_SELFTEST)/spare-used-tied.def),FAIL  used inputs,$(ECO2_SPARE_SELFTEST)/inputs_tied.log)
	@$(call expect_failure,$(call eco2_spares_check,$(ECO2_SPARE_SELFTEST)/spare-cluster-gone.csv,$(ECO2_SPARE_SELFTEST)/spare-cluster-gone.def),FAIL  start cells,$(ECO2_SPARE_SELFTEST)/start_missing.log)
	@echo "selftest: 4 failed on their bad inputs, 1 passed on its good copy"

# the CTRL bench shown failing on release 1.1's netlist, in which bit 2 reads 0
CTRL_BIT_SELFTEST := $(ECO2_CHECKS)/ctrl_bit_selftest

.PHONY: check-ctrl-bit-selftest

check-ctrl-bit-selftest: $(ECO_FLOW)/final.v
	$(call prepare_sim,ctrl-bit,$(CTRL_BIT_SELFTEST)) --netlist $(ECO_FLOW)/final.v
	@$(call expect_failure,$(call check_simulate,$(CTRL_BIT_SELFTEST)/files.f,ctrl_bit_tb),bit 2 reads 0,$(CTRL_BIT_SELFTEST)/release_1.1.log)

# release 1.1's setup and hold through the changed register's input, at both ends on the flow's extraction
ECO_TIMING := $(ECO_FLOW)/timing.log

$(ECO_FLOW)/changed_pins.tcl: eco/writeback_pending/registers.txt
	grep -v '^#' $< | sed -e 's/.*/    {&$$_DFF_P_\/D}/' -e '1i set changed_pins {' -e '$$a }' > $@

$(ECO_TIMING): $(ECO_FLOW)/final.spef $(BUILD)/final.spef $(ECO_FLOW)/changed_pins.tcl flow/eco_timing.tcl
	FLOW_BUILD=$(ECO_FLOW) FLOW_ECO_PINS=$(ECO_FLOW)/changed_pins.tcl FLOW_ECO_TIMING_STAGE=start \
		FLOW_ECO_TIMING_LAYOUT=$(BUILD)/final.odb FLOW_ECO_TIMING_SPEF=$(BUILD)/final.spef \
		$(call layout,flow/eco_timing.tcl,$(ECO_FLOW)/timing_start.log)
	FLOW_BUILD=$(ECO_FLOW) FLOW_ECO_PINS=$(ECO_FLOW)/changed_pins.tcl FLOW_ECO_TIMING_STAGE=end \
		FLOW_ECO_TIMING_LAYOUT=$(ECO_FLOW)/final.odb FLOW_ECO_TIMING_SPEF=$(ECO_FLOW)/final.spef \
		$(call layout,flow/eco_timing.tcl,$(ECO_FLOW)/timing_end.log)
	grep -h "^eco_timing" $(ECO_FLOW)/timing_start.log $(ECO_FLOW)/timing_end.log > $@
	cat $@

.PHONY: eco-timing
eco-timing: $(ECO_TIMING)
