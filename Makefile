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
CI_STEPS = model-test four-state tile-bench top-ci-fragment tile-place tile-early tile-check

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

# SIGN-OFF
# Runs every level's full sign-off on what the flow builds so far. The routed tile and top do not
# exist yet, so this fails on them until the later stages are written.
signoff: tile-place tile-views tile-check
	@missing=0; \
	for file in build/dpp_tile/6_final.odb build/dpp_tile/6_final.gds; do \
	  test -f $$file || { echo "missing: $$file (no stage builds it yet)"; missing=1; }; \
	done; \
	signoff run signoff/dpp_tile.toml || missing=1; \
	if [ -f signoff/dpp_top.toml ]; then signoff run signoff/dpp_top.toml || missing=1; \
	else echo "missing: signoff/dpp_top.toml"; missing=1; fi; \
	test $$missing -eq 0
