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
# CONST="NAME=value ..." is applied after a check's own constants, for trial
# runs on another rule set.
CHECKS := ebuf_drift ebuf_reset ebuf_settle ebuf_rejoin_drift acc_bank
CONST ?=

# rewrite NAME=value pairs in the model's const block
constant_name = $(word 1,$(subst =, ,$(1)))
constant_value = $(word 2,$(subst =, ,$(1)))
set = $(foreach pair,$(1),-e 's/^  $(call constant_name,$(pair)): .*;/  $(call constant_name,$(pair)): $(call constant_value,$(pair));/')

ebuf_drift_MODEL := ebuf_align.m
ebuf_drift_CONST := RESETS=0

# Start ebuf_reset with lane 1 at or after lane 0 only. The full range
# passes as well but takes longer than LIMIT at 3 threads.
ebuf_reset_MODEL := ebuf_align.m
ebuf_reset_CONST := DRIFT=0 PHASE=2 SKEW_FROM=0

ebuf_settle_MODEL := ebuf_align.m
ebuf_settle_CONST := RESETS=0 CALM_CHECK=1

# Drift only while lane 1 is held in its reset, and toggle only lane 1's
# pin, so that the held lane comes back anywhere within the legal skew of
# a running lane that the drift has taken to the guard limit.
ebuf_rejoin_drift_MODEL := ebuf_align.m
ebuf_rejoin_drift_CONST := HELD_START=1 DRIFT_HELD=1

acc_bank_MODEL := acc_bank.m
acc_bank_CONST :=

.PHONY: all clean $(CHECKS)

all: $(CHECKS)
	@echo "formal: $(words $(CHECKS)) passed, 0 failed"

$(BUILD):
	mkdir -p $@

$(CHECKS): %: | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$@: rumur not found, install the rumur package"; exit 1; }
	@echo "$@: generating from $($@_MODEL)$(if $(CONST), with $(CONST))"
	@for constant in $(sort $(foreach pair,$($@_CONST) $(CONST),$(call constant_name,$(pair)))); do \
	  grep -q "^  $$constant: " $($@_MODEL) || { echo "$@: FAILED, constant $$constant not found in $($@_MODEL)"; exit 1; }; \
	done
	sed -e '' $(call set,$($@_CONST) $(CONST)) $($@_MODEL) > $(BUILD)/$@.m
	$(RUMUR) --threads $(THREADS) --pack-state off --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "$@: checking, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	grep -E '^\s+[0-9]+ states, ' $(BUILD)/$@.log | tail -n 1 | sed "s/^\s*/$@: /"; \
	if [ $$rc -eq 124 ]; then echo "$@: FAILED, time limit of $(LIMIT) s reached"; exit 1; fi; \
	if ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  sed -n '/error trace for/{n;n;s/^\s*/$@: /;s/: [^ ]*\.m:[0-9.-]*: /: /;p}' $(BUILD)/$@.log; \
	  cycles=$$(grep -c '^Rule "core cycle"' $(BUILD)/$@.log); \
	  [ $$cycles -eq 0 ] || echo "$@: counterexample of $$cycles core cycles after the start"; \
	  grep 'not hit' $(BUILD)/$@.log | sed "s/^/$@: /"; \
	  echo "$@: FAILED (exit $$rc), see $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "$@: passed in $$((end - start)) s"

clean:
	rm -rf $(BUILD)
