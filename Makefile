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
# The layout stages and views always run at 12 threads, whatever THREADS says, so that a run repeats the
# release's checksums
FLOW_THREADS := 12
OPENROAD_FLOW := openroad -exit -no_init -threads $(FLOW_THREADS)
json_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))')
TOP_RTL := $(wildcard $(call json_list,design.json,d["files"]))
LANE_RTL := $(wildcard $(call json_list,designs/$(LANE).json,d["files"]))
COMMON := flow/common.tcl flow/layout_image.py

# Run an OpenROAD stage of the level in $*, with its log and wall time
define openroad_stage
	@mkdir -p build/$*/logs
	@echo "== $*: $(1)"
	@LEVEL=$* $(3) /usr/bin/time -f "$(1): %e s" -o build/$*/logs/$(1).time \
	  $(OPENROAD_FLOW) flow/$(2).tcl > build/$*/logs/$(1).log 2>&1 \
	  || (tail -20 build/$*/logs/$(1).log; exit 1)
	@cat build/$*/logs/$(1).time
endef

.PHONY: all lane top abstract model bench ci ci-flow check-floorplan
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-pdn $(level)-place)
.PHONY: $(foreach level,$(LEVELS),$(level)-cts $(level)-grt $(level)-route $(level)-eco $(level)-final) views lane-final top-final

all: top

lane: $(LANE)-place
top: $(TOP)-place
abstract: build/$(LANE)/$(LANE).lef

$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: build/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-pdn: build/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/4_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-cts: build/$(level)/5_cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-grt: build/$(level)/5_grt.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: build/$(level)/5_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-eco: build/$(level)/5_eco.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final: build/$(level)/6_final.odb))
lane-final: $(LANE)-final
top-final: $(TOP)-final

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

build/%/4_place_gp.odb: build/%/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(COMMON) flow/%.cfg.tcl
	$(call openroad_stage,4_place_gp,place,GLOBAL_ONLY=1)

build/%/4_place.odb: build/%/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(COMMON) flow/%.cfg.tcl
	$(call openroad_stage,4_place,place)

# Clock trees, routing, the ECO on the routed layout and the final layout, each reading the database before it
SDC = constraints/%.func.sdc constraints/%.ports.sdc
build/%/5_cts.odb: build/%/4_place.odb flow/cts.tcl $(COMMON) flow/%.cfg.tcl $(SDC)
	$(call openroad_stage,5_cts,cts)

build/%/5_grt.odb: build/%/5_cts.odb flow/route.tcl $(COMMON) flow/%.cfg.tcl $(SDC)
	$(call openroad_stage,5_grt,route,ROUTE_STEP=global)

build/%/5_route.odb: build/%/5_grt.odb flow/route.tcl $(COMMON) flow/%.cfg.tcl $(SDC)
	$(call openroad_stage,5_route,route,ROUTE_STEP=detailed)

# The ECO repairs on the extracted wires at SS, TT and FF, and delays the core clock where the level sets a flavour for it
build/%/5_eco.odb: build/%/5_route.odb flow/eco.tcl $(COMMON) flow/%.cfg.tcl $(SDC)
	$(call openroad_stage,5_eco,eco)

build/%/6_final.odb: build/%/5_eco.odb flow/final.tcl $(COMMON) flow/%.cfg.tcl $(SDC)
	$(call openroad_stage,6_final,final)

# The final stage also writes the GDS, DEF, netlist, parasitics and clock figures
build/%/6_final.gds build/%/6_final.def build/%/6_final.v build/%/6_final.clocks.tcl: build/%/6_final.odb ;

# Congestion picture of the global route, drawn by the GUI off screen
.PHONY: $(foreach level,$(LEVELS),$(level)-congestion)
$(foreach level,$(LEVELS),$(eval $(level)-congestion: build/$(level)/5_grt.congestion.png))
build/%/5_grt.congestion.png: build/%/5_grt.odb flow/congestion_image.tcl $(COMMON) flow/%.cfg.tcl
	@echo "== $*: congestion picture"
	@LEVEL=$* QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(THREADS) flow/congestion_image.tcl -exit \
	  > build/$*/logs/congestion.log 2>&1 || (tail -20 build/$*/logs/congestion.log; exit 1)
	@grep "^congestion:" build/$*/logs/congestion.log

# Hand-off views of a level, from its final database in a folder (the level's own unless a variant names another)
# The top reads the lane's abstract, timing views, SPEF and GDS as a hard block, and the chip reads the top's.
# Each timing view comes from a session of its own corner, and each mode's constraints from another session.
view_files = $(2)/$(1).lef $(2)/$(1).gds $(2)/$(1).v $(2)/$(1).pg.v $(2)/$(1).clocks.tcl \
  $(foreach corner,ss tt ff,$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
  $(foreach mode,func shift,$(2)/$(1).$(mode).sdc)
LANE_VIEWS := $(call view_files,$(LANE),build/$(LANE))
TOP_VIEWS := $(call view_files,$(TOP),build/$(TOP))

# The time record stands as the target. The abstract is replaced only when it changes, so that rewriting the
# lane's views leaves the top's floorplan, which reads the abstract, up to date. A dry run (make -n or -q)
# cannot see that and lists the top's stages as well.
define views_rule
$(2)/logs/views.time: $(2)/6_final.odb flow/abstract.tcl flow/handoff_sdc.tcl $(COMMON) \
  flow/$(1).cfg.tcl $(foreach mode,func shift ports,constraints/$(1).$(mode).sdc) $(3)
	@mkdir -p $(2)/logs
	@echo "== $(1): views in $(2)"
	@start=$$$$(date +%s); \
	for session in CORNER=ss CORNER=tt CORNER=ff MODE=func MODE=shift; do \
	  log=$(2)/logs/views_$$$${session#*=}.log; \
	  echo "views: $(1) $$$$session"; \
	  env LEVEL=$(1) BUILD_DIR=$(2) $$$$session $(OPENROAD_FLOW) flow/abstract.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  grep "^abstract: .*\(insertion\|bands\|exceptions\|unchanged\)" $$$$log; \
	done; \
	echo "views: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(2)/logs/views.time
$(call view_files,$(1),$(2)): $(2)/logs/views.time ;
endef
$(eval $(call views_rule,$(LANE),build/$(LANE)))
$(eval $(call views_rule,$(TOP),build/$(TOP),$(LANE_VIEWS)))
.PHONY: views lane-views top-views
lane-views: $(LANE_VIEWS)
top-views: $(TOP_VIEWS)
views: lane-views top-views

# The top's clock stage and ECO delay each lane's clock pin by the lane's insertion from that pin
build/$(TOP)/5_cts.odb: build/$(LANE)/$(LANE).clocks.tcl
build/$(TOP)/5_eco.odb: build/$(LANE)/$(LANE).clocks.tcl
build/$(TOP)/6_final.odb: build/$(LANE)/6_final.gds
build/$(TOP)/2_floorplan.odb: build/$(LANE)/$(LANE).lef

# Gray-bus report and lane latency simulation, from the final databases and netlists
# REPORT_RUN names the run that built the databases in the reports.
REPORT_RUN ?= an unnamed build
LATENCY_VIEWS ?= rtl lane-netlist netlists
.PHONY: gray-report latency-sim
gray-report:
	@mkdir -p build/reports
	@echo "== gray-report: $(REPORT_RUN)"
	@CLOCKS=propagated RTL_DIR=$(OWN_RTL_DIR) TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF="$(OWN_TOP_SPEF)" \
	  $(PYTHON) scripts/gray_report.py --threads $(THREADS) --run "$(REPORT_RUN)" \
	  --out build/reports/gray_report --report build/reports/gray_report.txt --excerpt runs/gray_report.txt

# Each view runs even after an earlier one failed
latency-sim:
	@mkdir -p build/reports
	@failed=(); \
	for view in $(LATENCY_VIEWS); do \
	  echo "== latency-sim: $$view"; \
	  RTL_DIR=$(OWN_RTL_DIR) TOP_NETLIST=$(OWN_TOP_NETLIST) \
	    $(PYTHON) scripts/latency_sim.py --view $$view --threads $(THREADS) --work build/reports/latency_sim/$$view \
	    --table build/reports/latency_$$view.txt || failed+=("$$view"); \
	done; \
	for view in "$${failed[@]}"; do echo "latency-sim: failed: $$view"; done; \
	[ $${#failed[@]} -eq 0 ]

# The committed feed points must match the M7 straps of the final top
.PHONY: feed-points-check
feed-points-check: build/$(TOP)/6_final.odb
	@echo "== feed-points-check"
	@odb=build/$(TOP)/6_final.odb; \
	ODB=$$odb OUT=build/$(TOP)/feeds.toml $(OPENROAD) scripts/feed_points.tcl > build/$(TOP)/logs/feed_points.log 2>&1 \
	  || { tail -5 build/$(TOP)/logs/feed_points.log; exit 1; }; \
	diff -q signoff/$(TOP).feeds.toml build/$(TOP)/feeds.toml > /dev/null \
	  || { echo "feed-points-check: FAIL, signoff/$(TOP).feeds.toml differs from the straps of $$odb (make feed-points)"; exit 1; }; \
	echo "feed-points-check: signoff/$(TOP).feeds.toml matches $$odb"

.PHONY: feed-points
feed-points: build/$(TOP)/6_final.odb
	@ODB=build/$(TOP)/6_final.odb $(OPENROAD) scripts/feed_points.tcl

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
	@verilator --binary --timing -j $(THREADS) --output-groups $(THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(BENCH_TOP) -Wno-fatal --timescale 1ns/1ps \
	  -Mdir $(BENCH)/obj $(BENCH_SOURCES) > $(BENCH)/build.log 2>&1 || (tail -20 $(BENCH)/build.log; exit 1)

bench: $(BENCH)/obj/V$(BENCH_TOP)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH)/runs.txt
	@passed=0; failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d "+" | tr " " ","); \
	  $(BENCH)/obj/V$(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD) > "$(BENCH)/$$name.log" 2>&1 < /dev/null; \
	  if [ "$$(grep "^BENCH" "$(BENCH)/$$name.log" | tail -1)" = "BENCH PASS" ]; then \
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
	step signoff run signoff/$(LANE).toml --only lock,design,bench,mutants,coverage; \
	step signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage,faults; \
	step $(PYTHON) -m pytest -q tests; \
	step $(MAKE) --no-print-directory ci-flow; \
	step signoff run signoff/$(LANE).toml --early build/$(LANE)/4_place_gp.odb; \
	step $(MAKE) --no-print-directory build/$(TOP)/1_synth.v; \
	step signoff run signoff/$(TOP).toml --early build/$(TOP)/1_synth.v; \
	step $(MAKE) --no-print-directory check-floorplan CHECK_ODB=build/$(LANE)/4_place_gp.odb; \
	for item in "$${failed[@]}"; do echo "ci: failed step: $$item"; done; \
	echo "ci: $$((steps - $${#failed[@]})) passed, $${#failed[@]} failed"; \
	[ $${#failed[@]} -eq 0 ]

# ---------------------------------------------------------------------------
# Own checks: what the sign-off command does not measure
# OWN_STAGE=final judges the final databases, netlists and SPEF, and fails where they are missing.
# OWN_STAGE=place runs on the placed databases, with netlists and SPEF estimated from placement and ideal clocks in the flat view.
OWN_STAGE ?= final
OWN := build/own-checks
OWN_TOP_DIR := build/$(TOP)
OWN_RTL_DIR := rtl
ifeq ($(OWN_STAGE),place)
OWN_LANE_ODB ?= build/$(LANE)/4_place.odb
OWN_TOP_ODB ?= build/$(TOP)/4_place.odb
OWN_LANE_NETLIST ?= $(OWN)/netlists/$(LANE).v
OWN_TOP_NETLIST ?= $(OWN)/netlists/$(TOP).v
OWN_LANE_SPEF ?= $(OWN)/netlists/$(LANE)_{corner}.spef
OWN_TOP_SPEF ?= $(OWN)/netlists/$(TOP)_{corner}.spef
OWN_LANE_ODB_SPEF ?= estimate
OWN_TOP_ODB_SPEF ?= estimate
OWN_CLOCKS ?= ideal
OWN_VIEWS := own-placed-views
OWN_TOP_CHAINS ?= build/$(TOP)/scan_chains.txt
else
OWN_LANE_ODB ?= build/$(LANE)/6_final.odb
OWN_TOP_ODB ?= $(OWN_TOP_DIR)/6_final.odb
OWN_LANE_NETLIST ?= build/$(LANE)/6_final.v
OWN_TOP_NETLIST ?= $(OWN_TOP_DIR)/6_final.v
OWN_LANE_SPEF ?= build/$(LANE)/6_final_{corner}.spef
OWN_TOP_SPEF ?= $(OWN_TOP_DIR)/6_final_{corner}.spef
OWN_LANE_ODB_SPEF ?= $(OWN_LANE_SPEF)
OWN_TOP_ODB_SPEF ?= $(OWN_TOP_SPEF)
OWN_CLOCKS ?= propagated
OWN_VIEWS :=
OWN_TOP_CHAINS ?= $(OWN_TOP_DIR)/scan_chains.txt
endif
# The spare check reads the spare maps named here; a level without one must have every spare unused
OWN_LANE_PATCH ?=
OWN_TOP_PATCH ?=
OWN_CHECKS := slvt_share utilization spare_check clock_report gray_report flat_timing latency_sim scan_shift_sim reset_xsim
# The hand-off constraints have a bad-input test of their own
OWN_TESTS := $(OWN_CHECKS) handoff_sdc

.PHONY: own-checks own-checks-test own-placed-views

# The placed databases are read as they stand, never rebuilt from here
own-placed-views:
	@OUT=$(OWN)/netlists scripts/placed_views.sh

# Each check runs even after an earlier one failed; its full output is in $(OWN)/NAME.log
own-checks: $(OWN_VIEWS)
	@mkdir -p $(OWN); \
	echo "own-checks: top $(OWN_TOP_ODB), lane $(OWN_LANE_ODB), RTL $(OWN_RTL_DIR)"; \
	passed=0; failed=(); \
	check() { \
	  name=$$1; shift; echo "== own-checks: $$name"; \
	  "$$@" > $(OWN)/$$name.log 2>&1; status=$$?; \
	  grep "^$$name:" $(OWN)/$$name.log; \
	  if [ $$status -eq 0 ] && [ "$$(grep "^$$name: \(PASS\|FAIL\)" $(OWN)/$$name.log | tail -1)" = "$$name: PASS" ]; then \
	    passed=$$((passed + 1)); else failed+=("$$name"); fi; \
	}; \
	check slvt_share env LANE_ODB=$(OWN_LANE_ODB) TOP_ODB=$(OWN_TOP_ODB) $(OPENROAD) scripts/slvt_share.tcl; \
	check utilization env LANE_ODB=$(OWN_LANE_ODB) TOP_ODB=$(OWN_TOP_ODB) $(OPENROAD) scripts/utilization.tcl; \
	check spare_check env LANE_ODB=$(OWN_LANE_ODB) TOP_ODB=$(OWN_TOP_ODB) LANE_PATCH="$(OWN_LANE_PATCH)" \
	  TOP_PATCH="$(OWN_TOP_PATCH)" $(OPENROAD) scripts/spare_check.tcl; \
	check clock_report $(PYTHON) scripts/clock_report.py --lane-odb $(OWN_LANE_ODB) --top-odb $(OWN_TOP_ODB) \
	  --lane-spef "$(OWN_LANE_ODB_SPEF)" --top-spef "$(OWN_TOP_ODB_SPEF)" --out $(OWN)/clock_report; \
	check gray_report env CLOCKS=$(OWN_CLOCKS) RTL_DIR=$(OWN_RTL_DIR) $(PYTHON) scripts/gray_report.py --threads $(THREADS) \
	  --lane-odb $(OWN_LANE_ODB) --lane-spef "$(OWN_LANE_ODB_SPEF)" --top-netlist $(OWN_TOP_NETLIST) \
	  --lane-netlist $(OWN_LANE_NETLIST) --top-spef "$(OWN_TOP_SPEF)" --flat-lane-spef "$(OWN_LANE_SPEF)" --out $(OWN)/gray_report; \
	check flat_timing env CLOCKS=$(OWN_CLOCKS) $(PYTHON) scripts/flat_timing.py --top-netlist $(OWN_TOP_NETLIST) \
	  --lane-netlist $(OWN_LANE_NETLIST) --top-spef "$(OWN_TOP_SPEF)" --lane-spef "$(OWN_LANE_SPEF)" --out $(OWN)/flat_timing; \
	check latency_sim env RTL_DIR=$(OWN_RTL_DIR) $(PYTHON) scripts/latency_sim.py --threads $(THREADS) \
	  --work $(OWN)/latency_sim/rtl; \
	check scan_shift_sim $(PYTHON) scripts/scan_shift_sim.py --lane-odb $(OWN_LANE_ODB) --top-odb $(OWN_TOP_ODB) \
	  --top-chains $(OWN_TOP_CHAINS) --threads $(THREADS) --work $(OWN)/scan_shift_sim; \
	check reset_xsim env RTL_DIR=$(OWN_RTL_DIR) $(PYTHON) scripts/reset_xsim.py --work $(OWN)/reset_xsim; \
	for name in "$${failed[@]}"; do echo "own-checks: failed: $$name"; done; \
	echo "own-checks: $$passed passed, $${#failed[@]} failed"; \
	[ $${#failed[@]} -eq 0 ]

# Every check must fail on its bad input
own-checks-test:
	@mkdir -p $(OWN); \
	passed=0; failed=(); \
	for name in $(OWN_TESTS); do \
	  echo "== own-checks-test: $$name"; \
	  if scripts/test_$$name.sh > $(OWN)/test_$$name.log 2>&1; then passed=$$((passed + 1)); else failed+=("$$name"); fi; \
	  grep "^test_$$name:\|passed, .* failed$$" $(OWN)/test_$$name.log; \
	done; \
	for name in "$${failed[@]}"; do echo "own-checks-test: failed: $$name"; done; \
	echo "own-checks-test: $$passed passed, $${#failed[@]} failed"; \
	[ $${#failed[@]} -eq 0 ]

# Checksums of every stage's netlist and database and of the lane's views, to compare two runs of one commit
# make sums writes them; make checksums compares them with a release's committed list.
RELEASE_SUMS ?= runs/r27_release_1_4.checksums.txt
.PHONY: sums checksums
sums:
	@LANE_VIEWS=1 scripts/stage_checksums.sh build/checksums.txt
	@echo "sums: $$(wc -l < build/checksums.txt) sums in build/checksums.txt"

checksums: sums
	@if diff <(grep -v '^#' $(RELEASE_SUMS)) build/checksums.txt; then \
	  echo "checksums: all $$(wc -l < build/checksums.txt) sums equal $(RELEASE_SUMS)"; \
	else \
	  echo "checksums: FAIL, the sums above differ from $(RELEASE_SUMS)"; exit 1; \
	fi

# Full sign-off run
# Both levels are built from the tree with their hand-off views, and the sign-off command runs on each. The own
# checks judge the final layouts. It takes hours, so it stays out of CI; each step runs even after an earlier
# one failed. The sums are written for the run record.
.PHONY: signoff
signoff:
	@rm -rf build/$(LANE) build/$(TOP) build/signoff build/own-checks build/reports build/checksums.txt
	@failed=(); \
	steps=0; \
	step() { steps=$$((steps + 1)); echo "== signoff: $$*"; "$$@" || { echo "signoff: failed: $$*"; failed+=("$$*"); }; }; \
	step $(MAKE) --no-print-directory views; \
	step $(MAKE) --no-print-directory feed-points-check THREADS=$(THREADS); \
	step signoff run signoff/$(LANE).toml --record -j $(THREADS); \
	step signoff run signoff/$(TOP).toml --record -j $(THREADS); \
	step $(MAKE) --no-print-directory own-checks THREADS=$(THREADS); \
	step $(MAKE) --no-print-directory own-checks-test THREADS=$(THREADS); \
	step $(MAKE) --no-print-directory gray-report latency-sim THREADS=$(THREADS) REPORT_RUN="make signoff at $$(git rev-parse --short HEAD)"; \
	step $(MAKE) --no-print-directory sums; \
	for item in "$${failed[@]}"; do echo "signoff: failed step: $$item"; done; \
	echo "signoff: $$((steps - $${#failed[@]})) passed, $${#failed[@]} failed"; \
	[ $${#failed[@]} -eq 0 ]
