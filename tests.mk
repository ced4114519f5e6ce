CI_BUILD ?= build/ci
CI_THREADS ?= 4
TEST_CHECKS ?= lock,design,bench,coverage,mutants
GATE_PROOF := $(CI_BUILD)/equivalence/gate
PLACE_PROOF := $(CI_BUILD)/equivalence/place

# the rules below must not become the default goal
default_goal := $(.DEFAULT_GOAL)

include tools/tests.mk

.PHONY: test equivalence ci

# testbench and design checks by the sign-off command
# the last line is read as well as the exit code, so that a run which stops before its verdict fails.
test:
	mkdir -p $(CI_BUILD)
	signoff run signoff/ddu.toml --only $(TEST_CHECKS) --out $(CI_BUILD)/test -j $(CI_THREADS) > $(CI_BUILD)/test.log 2>&1; \
		status=$$?; tail -20 $(CI_BUILD)/test.log; test $$status -eq 0 || exit $$status; \
		tail -1 $(CI_BUILD)/test.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' || { echo "test: no verdict"; exit 1; }

# equivalence of the placed netlist with the RTL
equivalence: $(GATE_PROOF)/job.yaml $(PLACE_PROOF)/job.yaml
	@$(call equivalence,$(GATE_PROOF))
	@$(call equivalence,$(PLACE_PROOF))

ci:
	bash .ci/run

.DEFAULT_GOAL := $(default_goal)
