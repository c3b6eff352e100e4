# adccal build

SHELL := /bin/bash
THREADS ?= 4
PYTHON ?= python3
LANE := adccal_lane
TOP := adccal
LEVELS := $(LANE) $(TOP)

export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= $(shell command -v python3)
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init -threads $(THREADS)
json_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))')
TOP_RTL := $(wildcard $(call json_list,design.json,d["files"]))
LANE_RTL := $(wildcard $(call json_list,designs/$(LANE).json,d["files"]))
COMMON := flow/common.tcl flow/layout_image.py

# Run an OpenROAD stage of the level in $*, with its log and wall time
define openroad_stage
	@mkdir -p build/$*/logs
	@echo "== $*: $(1)"
	@LEVEL=$* $(3) /usr/bin/time -f "$(1): %e s" -o build/$*/logs/$(1).time \
	  $(OPENROAD) flow/$(2).tcl > build/$*/logs/$(1).log 2>&1 \
	  || (tail -20 build/$*/logs/$(1).log; exit 1)
	@cat build/$*/logs/$(1).time
endef

.PHONY: all lane top abstract model bench ci ci-flow check-floorplan
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-pdn $(level)-place)

all: top

lane: $(LANE)-place
top: $(TOP)-place
abstract: build/$(LANE)/$(LANE).lef

$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: build/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-pdn: build/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/4_place.odb))

# Stages, each reading the database before it
build/$(LANE)/1_synth.v: $(LANE_RTL)
build/$(TOP)/1_synth.v: $(TOP_RTL)
build/%/1_synth.v: flow/synth.tcl flow/%.cfg.tcl
	@mkdir -p build/$*/logs
	@echo "== $*: synthesis"
	@LEVEL=$* /usr/bin/time -f "1_synth: %e s" -o build/$*/logs/1_synth.time \
	  yosys -q -l build/$*/logs/1_synth.log -c flow/synth.tcl
	@cat build/$*/logs/1_synth.time

build/%/2_floorplan.odb: build/%/1_synth.v flow/floorplan.tcl flow/scan_replace.tcl $(COMMON) flow/%.cfg.tcl constraints/%.func.sdc
	$(call openroad_stage,2_floorplan,floorplan)

build/%/3_pdn.odb: build/%/2_floorplan.odb flow/pdn.tcl $(COMMON) flow/%.cfg.tcl
	$(call openroad_stage,3_pdn,pdn)

build/%/4_place_gp.odb: build/%/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(COMMON) flow/%.cfg.tcl
	$(call openroad_stage,4_place_gp,place,GLOBAL_ONLY=1)

build/%/4_place.odb: build/%/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(COMMON) flow/%.cfg.tcl
	$(call openroad_stage,4_place,place)

# The top reads the lane as a hard block, one timing view per corner, typical for sign-off
build/$(LANE)/$(LANE).lef: build/$(LANE)/4_place.odb flow/abstract.tcl $(COMMON) flow/$(LANE).cfg.tcl
	@echo "== $(LANE): abstract and timing views"
	@for corner in ss tt ff; do \
	  LEVEL=$(LANE) CORNER=$$corner $(OPENROAD) flow/abstract.tcl > build/$(LANE)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 build/$(LANE)/logs/abstract_$$corner.log; exit 1; }; \
	done

build/$(TOP)/2_floorplan.odb: build/$(LANE)/$(LANE).lef

# Checks on a placed database
CHECK_ODB ?= build/$(LANE)/4_place.odb
check-floorplan:
	@echo "== $(LANE): floorplan check on $(CHECK_ODB)"
	@LEVEL=$(LANE) ODB=$(CHECK_ODB) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep "^check_floorplan:"; \
	  exit $${PIPESTATUS[0]}
	@echo "== $(LANE): floorplan check on a damaged copy"
	@LEVEL=$(LANE) ODB=$(CHECK_ODB) scripts/test_check_floorplan.sh

# The lane through global placement, failing on gaps in the constraints
# Supplies and blocks are checked inside the stages, which stop on the first fault.
ci-flow: build/$(LANE)/4_place_gp.odb
	@echo "== $(LANE): constraint checks"
	@if grep -E "\[WARNING STA-[0-9]+\] .*(not found|no valid objects)" build/$(LANE)/logs/*.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@if [ -s build/$(LANE)/4_place_gp.unconstrained.txt ]; then head -20 build/$(LANE)/4_place_gp.unconstrained.txt; \
	  echo "ci-flow: unconstrained endpoints or ports"; exit 1; fi
	@cat build/$(LANE)/4_place_gp.rpt
	@echo "ci-flow: every endpoint constrained, every constraint matched, supplies connected, blocks legal"

# Formal model
model:
	$(MAKE) -C formal

# Testbench, one run for each plusargs entry of design.json, at the first clock's period
BENCH := build/bench
BENCH_TOP := $(call json_list,design.json,[d["bench"]["top"]])
BENCH_SOURCES := $(TOP_RTL) $(wildcard macros/*.v $(call json_list,design.json,d["bench"]["files"]))
BENCH_PERIOD := $(call json_list,design.json,[str(d["clocks"][0]["period_ns"])])

$(BENCH)/obj/V$(BENCH_TOP): $(BENCH_SOURCES) design.json
	@mkdir -p $(BENCH)
	@echo "== bench: Verilator build of $(BENCH_TOP)"
	@verilator --binary --timing -j $(THREADS) --top-module $(BENCH_TOP) -Wno-fatal --timescale 1ns/1ps \
	  -Mdir $(BENCH)/obj $(BENCH_SOURCES) > $(BENCH)/build.log 2>&1 || (tail -20 $(BENCH)/build.log; exit 1)

bench: $(BENCH)/obj/V$(BENCH_TOP)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH)/runs.txt
	@passed=0; failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d "+" | tr " " ","); \
	  $(BENCH)/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD) > "$(BENCH)/$$name.log" 2>&1 < /dev/null; \
	  if [ "$$(tail -1 "$(BENCH)/$$name.log")" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "bench: $$name passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench: $$name FAILED"; tail -5 "$(BENCH)/$$name.log"; \
	  fi; \
	done < $(BENCH)/runs.txt; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Everything that CI runs
# Each step runs even after an earlier one failed, so that one run shows every fault.
ci:
	@failed=(); \
	steps=0; \
	step() { steps=$$((steps + 1)); echo "== ci: $$*"; "$$@" || { echo "ci: failed: $$*"; failed+=("$$*"); }; }; \
	step signoff run signoff/$(LANE).toml --only lock,design,bench,mutants; \
	step signoff run signoff/$(TOP).toml --only lock,design,bench,mutants; \
	step $(PYTHON) -m pytest -q tests; \
	step $(MAKE) --no-print-directory ci-flow; \
	step signoff run signoff/$(LANE).toml --early build/$(LANE)/4_place_gp.odb; \
	step $(MAKE) --no-print-directory build/$(TOP)/1_synth.v; \
	step signoff run signoff/$(TOP).toml --early build/$(TOP)/1_synth.v; \
	step $(MAKE) --no-print-directory check-floorplan CHECK_ODB=build/$(LANE)/4_place_gp.odb; \
	for item in "$${failed[@]}"; do echo "ci: failed step: $$item"; done; \
	echo "ci: $$((steps - $${#failed[@]})) passed, $${#failed[@]} failed"; \
	[ $${#failed[@]} -eq 0 ]
