THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

TILE = $(MAKE) --no-print-directory -f flow/tile/tile.mk THREADS=$(THREADS)

.PHONY: all ci signoff model-test
all: tile-place

# TILE
.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-cts tile-route tile-final tile-views tile-check tile-early
tile-synth:
	$(TILE) synth

tile-floorplan:
	$(TILE) floorplan

tile-scan:
	$(TILE) scan

tile-pdn:
	$(TILE) pdn

tile-place:
	$(TILE) place

tile-cts:
	$(TILE) cts

tile-route:
	$(TILE) route

tile-final:
	$(TILE) final

tile-views:
	$(TILE) views

tile-check:
	$(TILE) check

tile-early: tile-place
	signoff run signoff/dpp_tile.toml --early build/dpp_tile/3_place.odb

.PHONY: tile-bench
tile-bench:
	signoff run signoff/dpp_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_tile

model-test:
	python3 -m pytest -q -p no:cacheprovider model/

.PHONY: four-state
four-state:
	tests/four_state/run.sh

# TOP
# The top's flow adds its own targets, top-ci among them.
-include flow/top/top.mk

.PHONY: top-ci-fragment
top-ci-fragment:
	@test -f flow/top/top.mk || { echo "flow/top/top.mk is missing, so the top is not checked"; exit 1; }
	$(MAKE) --no-print-directory top-ci

# CI
# Every step runs even after a failure, so one run shows them all; each step's time is kept.
CI_STEPS = model-test four-state tile-bench top-ci-fragment eco-rounding-bench tile-place tile-early tile-check

ci:
	@mkdir -p build/ci
	@rm -f build/ci/steps.txt
	@failed=0; passed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "$$step $$result in $$(( $$(date +%s) - start )) s" >> build/ci/steps.txt; \
	done; \
	echo "=== steps"; cat build/ci/steps.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PROJECT CHECKS
# What the sign-off command does not measure: flat timing across the hierarchy, pin alignment,
# utilization and hold buffer area, scan shift and the four-state reset check. Each has a negative
# run that must fail on a spoiled input.
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: flat-timing flat-negative physical-check physical-negative scan-shift scan-negative
# Flat timing reads the sign-off command's own extraction of each level, at maximum RC for the slow
# corner and minimum RC for the fast one; the flow's single extraction is nominal.
FLAT_SPEF = FLAT_TOP_SPEF=build/signoff/dpp_top/parasitics/$(1).spef \
  FLAT_TILE_SPEF=build/signoff/dpp_tile/parasitics/$(1).spef

flat-timing:
	@status=0; \
	$(call FLAT_SPEF,slow_1p08V_125C) flow/checks/flat_timing.sh slow || status=1; \
	$(call FLAT_SPEF,fast_1p32V_m40C) flow/checks/flat_timing.sh fast || status=1; \
	test $$status -eq 0

flat-negative:
	$(call FLAT_SPEF,fast_1p32V_m40C) flow/checks/flat_timing.sh fast --negative

physical-check:
	$(OPENROAD_RUN) flow/checks/physical.tcl

physical-negative:
	flow/checks/physical_negative.sh

scan-shift:
	tests/scan/run.sh

scan-negative:
	tests/scan/run.sh --negative

# The kit's well rules on the top's own GDS, in which every memory keeps its taps; the sign-off
# command's DRC reads the memories as black boxes.
.PHONY: wells-check wells-negative
wells-check:
	flow/checks/wells.sh build/dpp_top/6_final.gds dpp_top build/wells

wells-negative:
	flow/checks/wells_negative.sh

# VIEWS
-include flow/views/views.mk

# RELEASE 1.1 ECO
# The rounded baseline as an ECO on release 1.0's routed databases (eco/baseline_rounding). The
# patched sources, the ECO's layout and its views lie under build/eco/baseline_rounding; the
# project checks run there with the same scripts.
ECO_ROUNDING = build/eco/baseline_rounding
ECO_ROUNDING_MAKE = $(MAKE) --no-print-directory -f eco/baseline_rounding/eco.mk THREADS=$(THREADS) \
  TOP_THREADS=$(or $(TOP_THREADS),$(THREADS))
ECO_ROUNDING_CHECK = PHYSICAL_TILE_DATABASE=$(ECO_ROUNDING)/dpp_tile/6_final.odb \
  PHYSICAL_TILE_LEF=$(ECO_ROUNDING)/dpp_tile/views/dpp_tile.lef PHYSICAL_TOP_DATABASE=$(ECO_ROUNDING)/dpp_top/6_final.odb
ECO_ROUNDING_FLAT = FLAT_OUT=$(ECO_ROUNDING)/flat FLAT_TOP_NETLIST=$(ECO_ROUNDING)/dpp_top/6_final.v \
  FLAT_TILE_NETLIST=$(ECO_ROUNDING)/dpp_tile/6_final.v \
  FLAT_TOP_SPEF=build/signoff/dpp_top_rounding/parasitics/$(1).spef \
  FLAT_TILE_SPEF=build/signoff/dpp_tile_rounding/parasitics/$(1).spef
ECO_ROUNDING_VIEWS = VIEWS_OUT=$(ECO_ROUNDING)/views VIEWS_TILE_BUILD=$(ECO_ROUNDING)/dpp_tile \
  VIEWS_TOP_BUILD=$(ECO_ROUNDING)/dpp_top VIEWS_TOP_SPEF=build/signoff/dpp_top_rounding/parasitics

.PHONY: eco-rounding-source eco-rounding eco-rounding-bench signoff-tile-rounding signoff-top-rounding
.PHONY: flat-timing-rounding flat-negative-rounding physical-check-rounding physical-negative-rounding
.PHONY: scan-shift-rounding scan-negative-rounding four-state-rounding wells-check-rounding
.PHONY: views-rounding views-check-rounding views-negative-rounding
eco-rounding-source:
	$(ECO_ROUNDING_MAKE) source

eco-rounding:
	$(ECO_ROUNDING_MAKE) top

# CI judges the patched model, sources and benches at both levels.
eco-rounding-bench: eco-rounding-source
	@status=0; \
	python3 -m pytest -q -p no:cacheprovider $(ECO_ROUNDING)/src/model/ || status=1; \
	signoff run signoff/dpp_tile_rounding.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_ci_tile_rounding || status=1; \
	signoff run signoff/dpp_top_rounding.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_ci_top_rounding || status=1; \
	test $$status -eq 0

signoff-tile-rounding:
	signoff run signoff/dpp_tile_rounding.toml -j $(THREADS) --record --out build/signoff/dpp_tile_rounding

signoff-top-rounding:
	signoff run signoff/dpp_top_rounding.toml -j $(THREADS) --record --out build/signoff/dpp_top_rounding

flat-timing-rounding:
	@status=0; \
	$(call ECO_ROUNDING_FLAT,slow_1p08V_125C) flow/checks/flat_timing.sh slow || status=1; \
	$(call ECO_ROUNDING_FLAT,fast_1p32V_m40C) flow/checks/flat_timing.sh fast || status=1; \
	test $$status -eq 0

flat-negative-rounding:
	$(call ECO_ROUNDING_FLAT,fast_1p32V_m40C) flow/checks/flat_timing.sh fast --negative

physical-check-rounding:
	$(ECO_ROUNDING_CHECK) $(OPENROAD_RUN) flow/checks/physical.tcl

physical-negative-rounding:
	$(ECO_ROUNDING_CHECK) flow/checks/physical_negative.sh

# The floorplan and scan target check reads the placed database, which the ECO does not have: it
# starts from release 1.0's routed tile, whose placement, pins and outline the frozen check holds.
# On the ECO layout, the physical check measures utilization and the scan simulation traces the chains.

# The patched copy's own scripts, so that their outputs stay in its folder.
scan-shift-rounding:
	$(ECO_ROUNDING)/src/tests/scan/run.sh $(ECO_ROUNDING)/dpp_top/6_final.v $(ECO_ROUNDING)/dpp_tile/6_final.v

scan-negative-rounding:
	$(ECO_ROUNDING)/src/tests/scan/run.sh --negative $(ECO_ROUNDING)/dpp_top/6_final.v $(ECO_ROUNDING)/dpp_tile/6_final.v

four-state-rounding:
	$(ECO_ROUNDING)/src/tests/four_state/run.sh

wells-check-rounding:
	flow/checks/wells.sh $(ECO_ROUNDING)/dpp_top/6_final.gds dpp_top $(ECO_ROUNDING)/wells

views-rounding:
	$(MAKE) --no-print-directory $(ECO_ROUNDING_VIEWS) views

views-check-rounding:
	$(MAKE) --no-print-directory $(ECO_ROUNDING_VIEWS) views-check

views-negative-rounding:
	$(MAKE) --no-print-directory $(ECO_ROUNDING_VIEWS) views-negative

# SIGN-OFF
# Builds both levels to GDS and the ECO on them, then runs the sign-off command on each
# configuration and every project check. Every step runs even after a failure, and the summary
# lists them all.
SIGNOFF_STEPS = signoff-tile signoff-top flat-timing flat-negative physical-check physical-negative \
  scan-shift scan-negative four-state tile-check top-check wells-check wells-negative views views-check \
  views-negative signoff-tile-rounding signoff-top-rounding flat-timing-rounding flat-negative-rounding \
  physical-check-rounding physical-negative-rounding scan-shift-rounding scan-negative-rounding \
  four-state-rounding wells-check-rounding views-rounding views-check-rounding \
  views-negative-rounding

.PHONY: signoff signoff-build signoff-tile signoff-top
signoff-build:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory eco-rounding

signoff-tile:
	signoff run signoff/dpp_tile.toml -j $(THREADS) --record --out build/signoff/dpp_tile

# Every check of the top in one run, DRC with the kit's main rules among them, so that the run's
# verdict is the top's sign-off (a run of part of the checks ends PARTIAL).
signoff-top:
	signoff run signoff/dpp_top.toml -j $(THREADS) --record --out build/signoff/dpp_top

signoff: signoff-build
	@mkdir -p build/signoff
	@rm -f build/signoff/steps.txt
	@failed=0; passed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  tail -3 build/signoff/$$step.log; \
	  echo "$$step $$result in $$(( $$(date +%s) - start )) s" >> build/signoff/steps.txt; \
	done; \
	echo "=== steps"; cat build/signoff/steps.txt; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
