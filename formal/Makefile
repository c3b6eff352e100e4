# Murphi models checked with rumur

SHELL := /bin/bash
THREADS ?= 4
LIMIT ?= 300
BUILD ?= $(abspath ../build/formal)
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16

# Each check is a model and a set of constants. rumur has no command-line
# defines, so the constants are rewritten with sed into a copy under BUILD.
CHECKS := ebuf_drift ebuf_reset ebuf_settle acc_bank

# set one constant of the model's const block
set = -e 's/^  $(1): .*;/  $(1): $(2);/'

ebuf_drift_MODEL := ebuf_align.m
ebuf_drift_SET := $(call set,RESETS,0)

ebuf_reset_MODEL := ebuf_align.m
ebuf_reset_SET := $(call set,DRIFT,0) $(call set,PHASE,2)

ebuf_settle_MODEL := ebuf_align.m
ebuf_settle_SET := $(call set,RESETS,0) $(call set,SKEW_LIMIT,6 * PHASE) $(call set,CALM_CHECK,1)

acc_bank_MODEL := acc_bank.m
acc_bank_SET :=

.PHONY: all clean $(CHECKS)

all: $(CHECKS)
	@echo "formal: $(words $(CHECKS)) passed, 0 failed"

$(BUILD):
	mkdir -p $@

$(CHECKS): %: | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$@: rumur not found, install the rumur package"; exit 1; }
	@echo "$@: generating from $($@_MODEL)"
	sed -e '' $($@_SET) $($@_MODEL) > $(BUILD)/$@.m
	@changed=$$(diff $($@_MODEL) $(BUILD)/$@.m | grep -c '^>'); \
	if [ $$changed -ne $(words $(filter -e,$($@_SET))) ]; then echo "$@: FAILED, a constant was not found in $($@_MODEL)"; exit 1; fi
	$(RUMUR) --threads $(THREADS) --pack-state off --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "$@: checking, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	grep -E '^\s+[0-9]+ states, ' $(BUILD)/$@.log | tail -n 1 | sed "s/^\s*/$@: /"; \
	if [ $$rc -eq 124 ]; then echo "$@: FAILED, time limit of $(LIMIT) s reached"; exit 1; fi; \
	if ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  grep -A3 'error trace for' $(BUILD)/$@.log | sed "s/^/$@: /"; \
	  grep 'not hit' $(BUILD)/$@.log | sed "s/^/$@: /"; \
	  echo "$@: FAILED (exit $$rc), see $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "$@: passed in $$((end - start)) s"

clean:
	rm -rf $(BUILD)
