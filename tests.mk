CI_BUILD ?= build/ci
CI_THREADS ?= 4
TEST_CHECKS ?= lock,design,bench,coverage,mutants
GATE_PROOF := $(CI_BUILD)/equivalence/gate
PLACE_PROOF := $(CI_BUILD)/equivalence/place
FINAL_PROOF := $(CI_BUILD)/equivalence/final
ECO_PROOF := $(CI_BUILD)/equivalence/eco
ECO_SELFTEST := $(CI_BUILD)/equivalence/eco_selftest
ECO2_PROOF := $(CI_BUILD)/equivalence/eco2
ECO2_SELFTEST := $(CI_BUILD)/equivalence/eco2_selftest

# the rules below must not become the default goal
default_goal := $(.DEFAULT_GOAL)

# the ECO's folders are set in eco/eco.mk, which the Makefile reads after this file, so prerequisites that
# name them are written with $$ and expanded again once every file is read
.SECONDEXPANSION:

include tools/tests.mk

.PHONY: test bench-mutants grade-survivors equivalence final-equivalence eco-equivalence eco-equivalence-selftest \
	eco2-equivalence eco2-equivalence-selftest ci

# testbench and design checks by the sign-off command, on the 1.0 GHz grade's sources
# the last line is read as well as the exit code, so that a run which stops before its verdict fails.
test: $$(ECO3_SRC)/applied
	mkdir -p $(CI_BUILD)
	signoff run signoff/ddu_1000.toml --only $(TEST_CHECKS) --out $(CI_BUILD)/test -j $(CI_THREADS) > $(CI_BUILD)/test.log 2>&1; \
		status=$$?; tail -20 $(CI_BUILD)/test.log; test $$status -eq 0 || exit $$status; \
		tail -1 $(CI_BUILD)/test.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' || { echo "test: no verdict"; exit 1; }

# each survivor of the mutant draws, written by hand into a copy of release 1.2's RTL, fails the test written for it
bench-mutants:
	SELFTEST_OUT=$(CI_BUILD)/bench_mutants CI_THREADS=$(CI_THREADS) sh tests/mutants/run.sh

# the speed grade's survivors of the draws with --seed 3 to --seed 6, each rebuilt in its own copy of rtl_1125/ and
# compared with the design at the ports and by the watches of their reasons; not part of CI
GRADE_SURVIVORS_OUT ?= build/grade_survivors
GRADE_SURVIVORS_THREADS ?= 4

grade-survivors: $$(ECO3_SRC)/applied
	GRADE_SURVIVORS_OUT=$(GRADE_SURVIVORS_OUT) THREADS=$(GRADE_SURVIVORS_THREADS) sh tests/survivors/run.sh

# equivalence of the placed netlist with the RTL
equivalence: $(GATE_PROOF)/job.yaml $(PLACE_PROOF)/job.yaml
	@$(call equivalence,$(GATE_PROOF))
	@$(call equivalence,$(PLACE_PROOF))

# final netlists without their scan outputs
$(FINAL_PROOF)/in/final.v: $(BUILD)/final.v checks/proof_netlist.py
	mkdir -p $(@D)
	python3 -B checks/proof_netlist.py $< --top $(TOP) --remove-port scan_out --out $@

$(ECO_PROOF)/in/final.v: $$(ECO_FLOW)/final.v checks/proof_netlist.py
	mkdir -p $(@D)
	python3 -B checks/proof_netlist.py $< --top $(TOP) --remove-port scan_out --out $@

# the ECO's netlist with the changed register's input inverted, so that every read shows bit 3 wrong
$(ECO_SELFTEST)/in/final.v: $$(ECO_FLOW)/final.v checks/proof_netlist.py
	mkdir -p $(@D)
	python3 -B checks/proof_netlist.py $< --top $(TOP) --remove-port scan_out --invert-data 'u_regs.u_rdata.q[3]' --out $@

# the spare flop that became CTRL bit 2 takes the register's name here
$(ECO2_PROOF)/in/final.v: $$(ECO2_FLOW)/final.v $$(ECO2_FLOW)/register.txt checks/proof_netlist.py
	mkdir -p $(@D)
	python3 -B checks/proof_netlist.py $< --top $(TOP) --remove-port scan_out --rename $$(cat $(ECO2_FLOW)/register.txt) --out $@

# release 1.2's netlist with the read value register's bit 2 input inverted, so that every read shows bit 2 wrong
$(ECO2_SELFTEST)/in/final.v: $$(ECO2_FLOW)/final.v $$(ECO2_FLOW)/register.txt checks/proof_netlist.py
	mkdir -p $(@D)
	python3 -B checks/proof_netlist.py $< --top $(TOP) --remove-port scan_out --rename $$(cat $(ECO2_FLOW)/register.txt) \
		--invert-data 'u_regs.u_rdata.q[2]' --out $@

# equivalence of release 1.0's final netlist with the RTL
final-equivalence: $(GATE_PROOF)/job.yaml $(FINAL_PROOF)/job.yaml
	@$(call equivalence,$(GATE_PROOF))
	@$(call equivalence,$(FINAL_PROOF))

# equivalence of the ECO's final netlist with the changed RTL
eco-equivalence: $(GATE_PROOF)/job.yaml $(ECO_PROOF)/job.yaml
	@$(call equivalence,$(GATE_PROOF))
	@$(call equivalence,$(ECO_PROOF))

eco-equivalence-selftest: $(ECO_SELFTEST)/job.yaml
	@$(call equivalence_difference,$(ECO_SELFTEST),axil_rdata[3])

# equivalence of release 1.2's final netlist with its RTL, both changes applied
eco2-equivalence: $(GATE_PROOF)/job.yaml $(ECO2_PROOF)/job.yaml
	@$(call equivalence,$(GATE_PROOF))
	@$(call equivalence,$(ECO2_PROOF))

eco2-equivalence-selftest: $(ECO2_SELFTEST)/job.yaml
	@$(call equivalence_difference,$(ECO2_SELFTEST),axil_rdata[2])

ci:
	bash .ci/run

.DEFAULT_GOAL := $(default_goal)
