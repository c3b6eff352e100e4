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
	@if [ -L build/$* ]; then echo "$*: build/$* is release 1.1's $*, which is never rebuilt here"; exit 1; fi
	@mkdir -p build/$*/logs
	@echo "== $*: $(1)"
	@LEVEL=$* $(3) /usr/bin/time -f "$(1): %e s" -o build/$*/logs/$(1).time \
	  $(OPENROAD) flow/$(2).tcl > build/$*/logs/$(1).log 2>&1 \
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
	@if [ -L build/$* ]; then echo "$*: build/$* is release 1.1's $*, which is never rebuilt here"; exit 1; fi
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

# Hand-off views of a level, from its final database
# The top reads the lane's abstract, timing views, SPEF and GDS as a hard block, and the chip reads the top's.
# Each timing view comes from a session of its own corner, and each mode's constraints from another session.
view_files = build/$(1)/$(1).lef build/$(1)/$(1).gds build/$(1)/$(1).v build/$(1)/$(1).pg.v build/$(1)/$(1).clocks.tcl \
  $(foreach corner,ss tt ff,build/$(1)/$(1)_$(corner).lib build/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,func shift,build/$(1)/$(1).$(mode).sdc)
LANE_VIEWS := $(call view_files,$(LANE))
TOP_VIEWS := $(call view_files,$(TOP))

# The time record stands as the target. The abstract is replaced only when it changes, so that rewriting the
# lane's views leaves the top's floorplan, which reads the abstract, up to date. A dry run (make -n or -q)
# cannot see that and lists the top's stages as well.
define views_rule
build/$(1)/logs/views.time: build/$(1)/6_final.odb flow/abstract.tcl flow/handoff_sdc.tcl $(COMMON) \
  flow/$(1).cfg.tcl $(foreach mode,func shift ports,constraints/$(1).$(mode).sdc) $(2)
	@mkdir -p build/$(1)/logs
	@echo "== $(1): views"
	@start=$$$$(date +%s); \
	for session in CORNER=ss CORNER=tt CORNER=ff MODE=func MODE=shift; do \
	  log=build/$(1)/logs/views_$$$${session#*=}.log; \
	  echo "views: $(1) $$$$session"; \
	  env LEVEL=$(1) $$$$session $(OPENROAD) flow/abstract.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  grep "^abstract: .*\(insertion\|bands\|exceptions\|unchanged\)" $$$$log; \
	done; \
	echo "views: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee build/$(1)/logs/views.time
$(call view_files,$(1)): build/$(1)/logs/views.time ;
endef
$(eval $(call views_rule,$(TOP),$(LANE_VIEWS)))
.PHONY: views lane-views top-views
lane-views: $(LANE_VIEWS)
top-views: $(TOP_VIEWS)
views: lane-views top-views

# Release 1.1, the base of the metal-only change
# Both levels' layouts are release 1.1's, built in a worktree of its commit with its own flow. The base is always
# built at 12 threads, whatever THREADS says, because its checksums were taken there. Every make base sums the
# stages and the lane's views again and stops unless they equal the committed list; the proof, outside the
# worktree, changes only when the sums do. The lane is then used as built, through a link.
BASE_COMMIT := 181a80c
BASE := build/base
BASE_SUMS := runs/r20_release_1_1.checksums.txt
BASE_PROOF := build/base.proof
.PHONY: base FORCE
base: $(BASE_PROOF)
$(BASE_PROOF): FORCE
	@mkdir -p build
	@echo "== base: release 1.1 from commit $(BASE_COMMIT)"
	@scripts/build_release.sh $(BASE_COMMIT) $(BASE) 12 > build/base.log 2>&1 || { tail -20 build/base.log; exit 1; }
	@tail -1 build/base.log
	@LANE_VIEWS=1 scripts/stage_checksums.sh build/base.sums $(BASE) > build/base_checksums.log \
	  || { tail -5 build/base_checksums.log; exit 1; }
	@if diff <(grep -v '^#' $(BASE_SUMS)) build/base.sums; then \
	  cmp -s build/base.sums $@ || cp build/base.sums $@; \
	  echo "base: all $$(wc -l < $@) sums equal release 1.1's ($(BASE_SUMS))"; \
	else \
	  rm -f $@; echo "base: FAIL, the rebuilt release 1.1 differs from $(BASE_SUMS)"; exit 1; \
	fi
	@if [ ! -L build/$(LANE) ]; then rm -rf build/$(LANE); fi
	@ln -sfn base/build/$(LANE) build/$(LANE)
	@echo "base: build/$(LANE) is release 1.1's lane"
$(LANE_VIEWS) $(foreach file,6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.clocks.tcl logs/views.time,build/$(LANE)/$(file)): \
  $(BASE_PROOF) ;

# Apply the metal-only change to release 1.1's top
build/$(TOP)/6_final.odb: build/%/6_final.odb: $(BASE_PROOF) build/%/1_synth.v flow/patch.tcl flow/%.patch \
  flow/final_outputs.tcl $(COMMON) flow/%.cfg.tcl constraints/%.func.sdc
	$(call openroad_stage,6_patch,patch)

# The top's clock stage and ECO delay each lane's clock pin by the lane's insertion from that pin
build/$(TOP)/5_cts.odb: build/$(LANE)/$(LANE).clocks.tcl
build/$(TOP)/5_eco.odb: build/$(LANE)/$(LANE).clocks.tcl
build/$(TOP)/2_floorplan.odb: build/$(LANE)/$(LANE).lef

# Gray-bus report and lane latency simulation, from the final databases and netlists
# REPORT_RUN names the run that built the databases in the reports.
REPORT_RUN ?= an unnamed build
LATENCY_VIEWS ?= rtl lane-netlist netlists
.PHONY: gray-report latency-sim
gray-report:
	@mkdir -p build/reports
	@echo "== gray-report: $(REPORT_RUN)"
	@CLOCKS=propagated $(PYTHON) scripts/gray_report.py --threads $(THREADS) --run "$(REPORT_RUN)" \
	  --out build/reports/gray_report --report build/reports/gray_report.txt --excerpt runs/gray_report.txt

# Each view runs even after an earlier one failed
latency-sim:
	@mkdir -p build/reports
	@failed=(); \
	for view in $(LATENCY_VIEWS); do \
	  echo "== latency-sim: $$view"; \
	  $(PYTHON) scripts/latency_sim.py --view $$view --threads $(THREADS) --work build/reports/latency_sim/$$view \
	    --table build/reports/latency_$$view.txt || failed+=("$$view"); \
	done; \
	for view in "$${failed[@]}"; do echo "latency-sim: failed: $$view"; done; \
	[ $${#failed[@]} -eq 0 ]

# The committed feed points must match the final layout's M7 straps
.PHONY: feed-points-check
feed-points-check: build/$(TOP)/6_final.odb
	@echo "== feed-points-check"
	@ODB=build/$(TOP)/6_final.odb OUT=build/$(TOP)/feeds.toml $(OPENROAD) scripts/feed_points.tcl > build/$(TOP)/logs/feed_points.log 2>&1 \
	  || { tail -5 build/$(TOP)/logs/feed_points.log; exit 1; }
	@diff -q signoff/$(TOP).feeds.toml build/$(TOP)/feeds.toml > /dev/null \
	  || { echo "feed-points-check: FAIL, signoff/$(TOP).feeds.toml differs from the layout's straps (make feed-points)"; exit 1; }
	@echo "feed-points-check: signoff/$(TOP).feeds.toml matches the layout"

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
	@verilator --binary --timing -j $(THREADS) --top-module $(BENCH_TOP) -Wno-fatal --timescale 1ns/1ps \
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
ifeq ($(OWN_STAGE),place)
OWN_LANE_ODB ?= build/$(LANE)/4_place.odb
OWN_TOP_ODB ?= $(firstword $(wildcard build/$(TOP)/4_place.odb) $(BASE)/build/$(TOP)/4_place.odb)
OWN_LANE_NETLIST ?= $(OWN)/netlists/$(LANE).v
OWN_TOP_NETLIST ?= $(OWN)/netlists/$(TOP).v
OWN_LANE_SPEF ?= $(OWN)/netlists/$(LANE)_{corner}.spef
OWN_TOP_SPEF ?= $(OWN)/netlists/$(TOP)_{corner}.spef
OWN_LANE_ODB_SPEF ?= estimate
OWN_TOP_ODB_SPEF ?= estimate
OWN_CLOCKS ?= ideal
OWN_VIEWS := own-placed-views
else
OWN_LANE_ODB ?= build/$(LANE)/6_final.odb
OWN_TOP_ODB ?= build/$(TOP)/6_final.odb
OWN_LANE_NETLIST ?= build/$(LANE)/6_final.v
OWN_TOP_NETLIST ?= build/$(TOP)/6_final.v
OWN_LANE_SPEF ?= build/$(LANE)/6_final_{corner}.spef
OWN_TOP_SPEF ?= build/$(TOP)/6_final_{corner}.spef
OWN_LANE_ODB_SPEF ?= $(OWN_LANE_SPEF)
OWN_TOP_ODB_SPEF ?= $(OWN_TOP_SPEF)
OWN_CLOCKS ?= propagated
OWN_VIEWS :=
endif
# The spare check reads flow/LEVEL.patch where it exists, unless these name another patch description
OWN_LANE_PATCH ?=
OWN_TOP_PATCH ?=
OWN_CHECKS := slvt_share utilization spare_check clock_report gray_report flat_timing latency_sim scan_shift_sim reset_xsim
# The hand-off constraints have a bad-input test of their own
OWN_TESTS := $(OWN_CHECKS) handoff_sdc

.PHONY: own-checks own-checks-test own-placed-views

# The placed databases are read as they stand, never rebuilt from here
own-placed-views:
	@scripts/placed_views.sh

# Each check runs even after an earlier one failed; its full output is in build/own-checks/NAME.log
own-checks: $(OWN_VIEWS)
	@mkdir -p $(OWN); \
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
	  --lane-spef "$(OWN_LANE_ODB_SPEF)" --top-spef "$(OWN_TOP_ODB_SPEF)"; \
	check gray_report env CLOCKS=$(OWN_CLOCKS) $(PYTHON) scripts/gray_report.py --threads $(THREADS) --lane-odb $(OWN_LANE_ODB) \
	  --lane-spef "$(OWN_LANE_ODB_SPEF)" --top-netlist $(OWN_TOP_NETLIST) --lane-netlist $(OWN_LANE_NETLIST) \
	  --top-spef "$(OWN_TOP_SPEF)" --flat-lane-spef "$(OWN_LANE_SPEF)"; \
	check flat_timing env CLOCKS=$(OWN_CLOCKS) $(PYTHON) scripts/flat_timing.py --top-netlist $(OWN_TOP_NETLIST) \
	  --lane-netlist $(OWN_LANE_NETLIST) --top-spef "$(OWN_TOP_SPEF)" --lane-spef "$(OWN_LANE_SPEF)"; \
	check latency_sim $(PYTHON) scripts/latency_sim.py --threads $(THREADS); \
	check scan_shift_sim $(PYTHON) scripts/scan_shift_sim.py --lane-odb $(OWN_LANE_ODB) --top-odb $(OWN_TOP_ODB) \
	  --threads $(THREADS); \
	check reset_xsim $(PYTHON) scripts/reset_xsim.py; \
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

# Checksums of every stage's netlist and database, to compare two runs of one commit
# The lane's stages are release 1.1's, and the top's are the new synthesis and the change.
PATCH_STAGES := 1_synth.v 6_patch.odb 6_final.odb 6_final.v
.PHONY: checksums
checksums:
	@TOP_STAGES="$(PATCH_STAGES)" scripts/stage_checksums.sh

# Full sign-off run
# Release 1.1 is built from its commit and checked against its checksums, the top is changed in the metal
# layers, then the sign-off command and the own checks run. It takes hours, so it stays out of CI; each step
# runs even after an earlier one failed. A base whose checksums were already proved is kept.
.PHONY: signoff
signoff:
	@rm -rf build/$(TOP) build/signoff build/own-checks
	@failed=(); \
	steps=0; \
	step() { steps=$$((steps + 1)); echo "== signoff: $$*"; "$$@" || { echo "signoff: failed: $$*"; failed+=("$$*"); }; }; \
	step $(MAKE) --no-print-directory base; \
	step $(MAKE) --no-print-directory $(TOP)-final views THREADS=$(THREADS); \
	step $(MAKE) --no-print-directory feed-points-check THREADS=$(THREADS); \
	step signoff run signoff/$(LANE).toml --record -j $(THREADS); \
	step signoff run signoff/$(TOP).toml --record -j $(THREADS); \
	step $(MAKE) --no-print-directory own-checks THREADS=$(THREADS); \
	step $(MAKE) --no-print-directory own-checks-test THREADS=$(THREADS); \
	step $(MAKE) --no-print-directory gray-report latency-sim THREADS=$(THREADS) REPORT_RUN="make signoff at $$(git rev-parse --short HEAD)"; \
	step env TOP_STAGES="$(PATCH_STAGES)" scripts/stage_checksums.sh; \
	for item in "$${failed[@]}"; do echo "signoff: failed step: $$item"; done; \
	echo "signoff: $$((steps - $${#failed[@]})) passed, $${#failed[@]} failed"; \
	[ $${#failed[@]} -eq 0 ]
