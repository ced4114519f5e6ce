MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODELS := messages pipeline

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.check
# the two-sector models first, since they fail in minutes, then the tile's four sectors
model: $(MODELS:%=$(MODEL_BUILD)/%.pass)
	$(MAKE) model-four-sectors

$(MODEL_BUILD):
	mkdir -p $@

# verifier source, then the checker itself
$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# a time-out or any error fails the target; the log keeps the trace
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.check
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(MODEL_BUILD)/$*.time; \
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace for' $(MODEL_BUILD)/$*.log; \
	  echo "$*: model check failed, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
	@touch $@

# copies of the models with four sectors a tile
MODEL4_BUILD ?= build/model4
MODEL4_SECTORS ?= 4
MODEL4_TIME_LIMIT ?= 3600
# address space of each checker in KiB (14 GiB)
MODEL4_MEMORY_LIMIT ?= 14680064

.PHONY: model-four-sectors
.PRECIOUS: $(MODEL4_BUILD)/%.m $(MODEL4_BUILD)/%.c $(MODEL4_BUILD)/%.check
model-four-sectors: $(MODELS:%=$(MODEL4_BUILD)/%.pass)

$(MODEL4_BUILD):
	mkdir -p $@

$(MODEL4_BUILD)/%.m: model/%.m | $(MODEL4_BUILD)
	@rm -f $@
	@test "$$(grep -c '^  SECTORS: [0-9]*;$$' $<)" = 1 || { echo "$<: expected one SECTORS line"; exit 1; }
	sed 's/^  SECTORS: [0-9]*;$$/  SECTORS: $(MODEL4_SECTORS);/' $< > $@.new
	@test "$$(grep -c '^  SECTORS: $(MODEL4_SECTORS);$$' $@.new)" = 1 || { echo "$@: SECTORS not set"; exit 1; }
	@mv $@.new $@

$(MODEL4_BUILD)/%.c: $(MODEL4_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL4_BUILD)/%.check: $(MODEL4_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# output is line-buffered, so that a run stopped by the time limit keeps its last progress lines,
# whose rule counts are for each thread
$(MODEL4_BUILD)/%.pass: $(MODEL4_BUILD)/%.check
	@rm -f $@
	@ulimit -v $(MODEL4_MEMORY_LIMIT); \
	/usr/bin/time -v -o $(MODEL4_BUILD)/$*.usage \
	  timeout $(MODEL4_TIME_LIMIT) stdbuf -oL ./$< > $(MODEL4_BUILD)/$*.log 2>&1; \
	status=$$?; \
	echo "$*: exit $$status" | tee $(MODEL4_BUILD)/$*.time; \
	grep -E 'Elapsed|Maximum resident' $(MODEL4_BUILD)/$*.usage | tee -a $(MODEL4_BUILD)/$*.time; \
	awk '/rules fired in/ { print; done = 1 } /states explored in/ { last[$$2] = $$0 } \
	  END { if (!done) for (thread in last) print last[thread] }' $(MODEL4_BUILD)/$*.log | tee -a $(MODEL4_BUILD)/$*.time; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL4_BUILD)/$*.log; then \
	  [ $$status -ne 124 ] || echo "$*: time limit of $(MODEL4_TIME_LIMIT) s reached"; \
	  grep -m1 'out of memory' $(MODEL4_BUILD)/$*.log; \
	  grep -A3 'error trace for' $(MODEL4_BUILD)/$*.log; \
	  echo "$*: model check failed, see $(MODEL4_BUILD)/$*.log"; \
	  exit 1; \
	fi
	@touch $@
