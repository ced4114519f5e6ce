MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODELS := messages pipeline

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.check
model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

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
