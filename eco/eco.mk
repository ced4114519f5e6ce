# engineering changes on the release 1.0 layout, applied in this order
ECO_CHANGES ?= writeback_pending
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/ddu_eco.toml
ECO_PATCHES := $(foreach change,$(ECO_CHANGES),eco/$(change)/change.patch)

.PHONY: eco-src eco-test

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
