BUILD := ../build/model
MODELS := $(basename $(wildcard *.m))
THREADS := 4
TIME_LIMIT := 300

SOURCES := $(MODELS:%=$(BUILD)/%.c)
VERIFIERS := $(MODELS:%=$(BUILD)/%)
RUNS := $(MODELS:%=run_%)

.PHONY: all clean $(RUNS)

all: $(RUNS)
	@failed=0; \
	for model in $(MODELS); do \
	  cat $(BUILD)/$$model.result; \
	  grep -q '^PASS' $(BUILD)/$$model.result || failed=1; \
	done; \
	exit $$failed

$(SOURCES): $(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(VERIFIERS): $(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Every model runs even when an earlier one fails, so the result is written here and judged in all.
# A time-out, a crash or a log without the verifier's own verdict is a failure.
$(RUNS): run_%: $(BUILD)/%
	@rm -f $(BUILD)/$*.result
	@echo "running $* (limit $(TIME_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired.*/\1/p' $(BUILD)/$*.log | tail -n 1); \
	status=FAIL; \
	if [ $$code -eq 124 ]; then \
	  detail="time-out after $(TIME_LIMIT) s"; \
	elif [ $$code -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	  status=PASS; \
	  detail=""; \
	else \
	  reason=$$(grep -m 1 -A 2 'error trace for the error' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  detail="exit $$code, $${reason:-no verdict in the log}"; \
	fi; \
	printf '%s %-14s %10s states %5s s  %s\n' $$status $* "$${states:-?}" $$seconds "$$detail" > $(BUILD)/$*.result

clean:
	rm -rf $(BUILD)
