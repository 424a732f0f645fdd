# Murphi protocol models

BUILD ?= ../../build/murphi
THREADS ?= 2
LIMIT ?= 300
MODELS := lcp_messages lcp_pipeline
FAULTS := $(basename $(notdir $(wildcard faults/*.patch)))

# The pipeline clock is always enabled, so its progress is checked by the drain rule.
DEADLOCK_lcp_messages := stuck
DEADLOCK_lcp_pipeline := off

.PHONY: all faults clean $(MODELS) FORCE

all: $(MODELS)

faults: $(addprefix fault-,$(FAULTS))

$(MODELS):
	@mkdir -p $(BUILD)
	@echo "$@: generating and compiling the verifier"
	@rumur --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK_$@) $@.m -o $(BUILD)/$@.c
	@cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "$@: checking (limit $(LIMIT) s)"
	@status=0; timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: PASS, $$summary"; \
	elif [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, time-out after $(LIMIT) s"; exit 1; \
	else \
	  echo "$@: FAIL, $$(grep -m1 -A2 'error trace for' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//'), see $(BUILD)/$@.log"; exit 1; \
	fi

# Each patch breaks one rule on purpose, and its run must end in an error trace.
fault-%: FORCE
	@name=$*; model=$$(sed -n 's|^+++ [^/]*/\([a-z_]*\)\.m.*|\1|p' faults/$$name.patch | head -1); \
	work=$(BUILD)/faults/$$name; rm -rf $$work; mkdir -p $$work; \
	case $$model in lcp_messages) deadlock=$(DEADLOCK_lcp_messages);; *) deadlock=$(DEADLOCK_lcp_pipeline);; esac; \
	echo "$$name: applying to $$model"; \
	cp $$model.m $$work/ && patch -s -p1 -d $$work < faults/$$name.patch || exit 1; \
	rumur --quiet --threads $(THREADS) --deadlock-detection $$deadlock $$work/$$model.m -o $$work/$$model.c || exit 1; \
	cc -O2 -mcx16 -o $$work/$$model $$work/$$model.c -lpthread || exit 1; \
	status=0; timeout $(LIMIT) $$work/$$model > $$work/$$model.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'error trace for' $$work/$$model.log; then \
	  echo "$$name: caught, $$(grep -m1 -A2 'error trace for' $$work/$$model.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "$$name: FAIL, the checker reported no error (status $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

FORCE:
