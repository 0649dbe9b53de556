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

# The hits bench's watchdog and trim check fail on the bench's negative tests, and the script that
# judges them fails on a copy of the bench without those checks.
.PHONY: hits-bench-negative
hits-bench-negative:
	@status=0; \
	tests/hits_bench/run.sh || status=1; \
	if tests/hits_bench/run.sh --spoil; then \
	  echo "hits-bench-negative: the spoiled bench was not caught"; status=1; \
	else echo "hits-bench-negative: the spoiled bench was caught, as expected"; fi; \
	test $$status -eq 0

model-test:
	python3 -m pytest -q -p no:cacheprovider model/

# The subtracted baseline where B[7:0] = 128: the bench passes on the RTL and fails on a copy that
# rounds it half up.
.PHONY: baseline-floor
baseline-floor:
	@status=0; \
	tests/baseline_floor/run.sh || status=1; \
	tests/baseline_floor/run.sh --negative || status=1; \
	test $$status -eq 0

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
CI_STEPS = model-test baseline-floor gds-md5-test four-state tile-bench hits-bench-negative top-ci-fragment eco-metal-lock \
  eco-power-bench power-breakdown-test tile-place tile-early tile-check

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

# RELEASE 1.0.1 ECO
# The strict antenna deck's gates repaired in metal on release 1.0's routed databases
# (eco/metal_antenna). The RTL is release 1.0's; its scan and four-state scripts run from a copy
# under build/eco/metal_antenna, so that their outputs stay in that folder.
ECO_METAL = build/eco/metal_antenna
ECO_METAL_MAKE = $(MAKE) --no-print-directory -f eco/metal_antenna/eco.mk THREADS=$(THREADS) \
  TOP_THREADS=$(or $(TOP_THREADS),$(THREADS))
ECO_METAL_CHECK = PHYSICAL_TILE_DATABASE=$(ECO_METAL)/dpp_tile/6_final.odb \
  PHYSICAL_TILE_LEF=$(ECO_METAL)/dpp_tile/views/dpp_tile.lef PHYSICAL_TOP_DATABASE=$(ECO_METAL)/dpp_top/6_final.odb
ECO_METAL_FLAT = FLAT_OUT=$(ECO_METAL)/flat FLAT_TOP_NETLIST=$(ECO_METAL)/dpp_top/6_final.v \
  FLAT_TILE_NETLIST=$(ECO_METAL)/dpp_tile/6_final.v \
  FLAT_TOP_SPEF=build/signoff/dpp_top_metal/parasitics/$(1).spef \
  FLAT_TILE_SPEF=build/signoff/dpp_tile_metal/parasitics/$(1).spef
ECO_METAL_VIEWS = VIEWS_OUT=$(ECO_METAL)/views VIEWS_TILE_BUILD=$(ECO_METAL)/dpp_tile \
  VIEWS_TOP_BUILD=$(ECO_METAL)/dpp_top VIEWS_TOP_SPEF=build/signoff/dpp_top_metal/parasitics

.PHONY: eco-metal eco-metal-source signoff-tile-metal signoff-top-metal flat-timing-metal flat-negative-metal
.PHONY: physical-check-metal physical-negative-metal scan-shift-metal scan-negative-metal four-state-metal
.PHONY: wells-check-metal views-metal views-check-metal views-negative-metal
eco-metal:
	$(ECO_METAL_MAKE) top slack

eco-metal-source:
	rm -rf $(ECO_METAL)/src
	mkdir -p $(ECO_METAL)/src
	cp -r rtl tb tests design.json $(ECO_METAL)/src/

signoff-tile-metal:
	signoff run signoff/dpp_tile_metal.toml -j $(THREADS) --record --out build/signoff/dpp_tile_metal

signoff-top-metal:
	signoff run signoff/dpp_top_metal.toml -j $(THREADS) --record --out build/signoff/dpp_top_metal

flat-timing-metal:
	@status=0; \
	$(call ECO_METAL_FLAT,slow_1p08V_125C) flow/checks/flat_timing.sh slow || status=1; \
	$(call ECO_METAL_FLAT,fast_1p32V_m40C) flow/checks/flat_timing.sh fast || status=1; \
	test $$status -eq 0

flat-negative-metal:
	$(call ECO_METAL_FLAT,fast_1p32V_m40C) flow/checks/flat_timing.sh fast --negative

physical-check-metal:
	$(ECO_METAL_CHECK) $(OPENROAD_RUN) flow/checks/physical.tcl

physical-negative-metal:
	$(ECO_METAL_CHECK) flow/checks/physical_negative.sh

scan-shift-metal: eco-metal-source
	$(ECO_METAL)/src/tests/scan/run.sh $(ECO_METAL)/dpp_top/6_final.v $(ECO_METAL)/dpp_tile/6_final.v

scan-negative-metal: eco-metal-source
	$(ECO_METAL)/src/tests/scan/run.sh --negative $(ECO_METAL)/dpp_top/6_final.v $(ECO_METAL)/dpp_tile/6_final.v

four-state-metal: eco-metal-source
	$(ECO_METAL)/src/tests/four_state/run.sh

wells-check-metal:
	flow/checks/wells.sh $(ECO_METAL)/dpp_top/6_final.gds dpp_top $(ECO_METAL)/wells

views-metal:
	$(MAKE) --no-print-directory $(ECO_METAL_VIEWS) views

views-check-metal:
	$(MAKE) --no-print-directory $(ECO_METAL_VIEWS) views-check

views-negative-metal:
	$(MAKE) --no-print-directory $(ECO_METAL_VIEWS) views-negative

# CI reads release 1.0.1's configurations against the lock; their RTL and benches are release 1.0's.
.PHONY: eco-metal-lock
eco-metal-lock:
	@status=0; \
	for config in dpp_tile_metal dpp_top_metal dpp_top_metal_extra_drc; do \
	  signoff run signoff/$$config.toml -j $(THREADS) --only lock,design --out build/signoff_ci_$$config || status=1; \
	done; \
	test $$status -eq 0

# RELEASE 1.0.2
# The low-power release (eco/low_power): the patched RTL built from synthesis on release 1.0.1's
# outline and pins with an activity-sized clock tree, and release 1.0.1's routed top with that
# tile. Its scan and four-state scripts run from the patched copy under build/eco/low_power/src.
ECO_POWER = build/eco/low_power
ECO_POWER_MAKE = $(MAKE) --no-print-directory -f eco/low_power/eco.mk THREADS=$(THREADS) \
  TOP_THREADS=$(or $(TOP_THREADS),$(THREADS))
ECO_POWER_CHECK = PHYSICAL_TILE_DATABASE=$(ECO_POWER)/dpp_tile/6_final.odb \
  PHYSICAL_TILE_LEF=$(ECO_POWER)/dpp_tile/views/dpp_tile.lef PHYSICAL_TOP_DATABASE=$(ECO_POWER)/dpp_top/6_final.odb
ECO_POWER_FLAT = FLAT_OUT=$(ECO_POWER)/flat FLAT_TOP_NETLIST=$(ECO_POWER)/dpp_top/6_final.v \
  FLAT_TILE_NETLIST=$(ECO_POWER)/dpp_tile/6_final.v \
  FLAT_TOP_SPEF=build/signoff/dpp_top_power/parasitics/$(1).spef \
  FLAT_TILE_SPEF=build/signoff/dpp_tile_power/parasitics/$(1).spef
ECO_POWER_VIEWS = VIEWS_OUT=$(ECO_POWER)/views VIEWS_TILE_BUILD=$(ECO_POWER)/dpp_tile \
  VIEWS_TOP_BUILD=$(ECO_POWER)/dpp_top VIEWS_TOP_SPEF=build/signoff/dpp_top_power/parasitics

.PHONY: eco-power eco-power-source eco-power-bench signoff-tile-power signoff-top-power
.PHONY: flat-timing-power flat-negative-power physical-check-power physical-negative-power tile-check-power
.PHONY: scan-shift-power scan-negative-power four-state-power wells-check-power views-power views-check-power
.PHONY: views-negative-power power-breakdown
eco-power:
	$(ECO_POWER_MAKE) top

eco-power-source:
	$(ECO_POWER_MAKE) source

# CI judges the patched RTL on the locked benches at both levels, with the tile's coverage and mutants,
# and reads the top's extra-rules configuration against the lock.
eco-power-bench: eco-power-source
	@status=0; \
	signoff run signoff/dpp_tile_power.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_ci_tile_power || status=1; \
	signoff run signoff/dpp_top_power.toml -j $(THREADS) --only lock,design,bench --out build/signoff_ci_top_power \
	  || status=1; \
	signoff run signoff/dpp_top_power_extra_drc.toml -j $(THREADS) --only lock,design \
	  --out build/signoff_ci_top_power_extra_drc || status=1; \
	test $$status -eq 0

signoff-tile-power:
	signoff run signoff/dpp_tile_power.toml -j $(THREADS) --record --out build/signoff/dpp_tile_power

signoff-top-power:
	signoff run signoff/dpp_top_power.toml -j $(THREADS) --record --out build/signoff/dpp_top_power

flat-timing-power:
	@status=0; \
	$(call ECO_POWER_FLAT,slow_1p08V_125C) flow/checks/flat_timing.sh slow || status=1; \
	$(call ECO_POWER_FLAT,fast_1p32V_m40C) flow/checks/flat_timing.sh fast || status=1; \
	test $$status -eq 0

flat-negative-power:
	$(call ECO_POWER_FLAT,fast_1p32V_m40C) flow/checks/flat_timing.sh fast --negative

physical-check-power:
	$(ECO_POWER_CHECK) $(OPENROAD_RUN) flow/checks/physical.tcl

physical-negative-power:
	$(ECO_POWER_CHECK) flow/checks/physical_negative.sh

# The floorplan and scan targets on the release's own placed tile, through the release's make file,
# which gives the tile's stages the patched sources and the core target.
tile-check-power:
	$(ECO_POWER_MAKE) tile-check

scan-shift-power: eco-power-source
	$(ECO_POWER)/src/tests/scan/run.sh $(ECO_POWER)/dpp_top/6_final.v $(ECO_POWER)/dpp_tile/6_final.v

scan-negative-power: eco-power-source
	$(ECO_POWER)/src/tests/scan/run.sh --negative $(ECO_POWER)/dpp_top/6_final.v $(ECO_POWER)/dpp_tile/6_final.v

four-state-power: eco-power-source
	$(ECO_POWER)/src/tests/four_state/run.sh

wells-check-power:
	flow/checks/wells.sh $(ECO_POWER)/dpp_top/6_final.gds dpp_top $(ECO_POWER)/wells

views-power:
	$(MAKE) --no-print-directory $(ECO_POWER_VIEWS) views

views-check-power:
	$(MAKE) --no-print-directory $(ECO_POWER_VIEWS) views-check

views-negative-power:
	$(MAKE) --no-print-directory $(ECO_POWER_VIEWS) views-negative

# The power of the release for the chip and of release 1.0.2, by class and unit, from the sign-off
# command's power runs.
power-breakdown:
	@mkdir -p build/power
	@status=0; \
	for config in dpp_tile_metal dpp_top_metal dpp_tile_power dpp_top_power; do \
	  python3 flow/power/breakdown.py build/signoff/$$config --title "$$config" > build/power/$$config.txt || status=1; \
	done; \
	test $$status -eq 0

# RELEASE SUMS
# The databases, DEFs and GDS files of the releases in flow/checks/release_sums.txt against the sums
# of their run records, the GDS with the stream's dates masked.
.PHONY: release-sums release-sums-negative gds-md5-test
release-sums:
	flow/checks/release_sums.sh

release-sums-negative:
	flow/checks/release_sums.sh --negative

gds-md5-test:
	python3 -m pytest -q -p no:cacheprovider tests/gds_md5/

.PHONY: power-breakdown-test
power-breakdown-test:
	python3 -m pytest -q -p no:cacheprovider tests/power_breakdown/

# The top's DRC with the kit's extra rules (latch-up among them), of releases 1.0.1 and 1.0.2, run by
# hand: each takes hours.
.PHONY: top-metal-extra-drc
top-metal-extra-drc:
	signoff run signoff/dpp_top_metal_extra_drc.toml -j $(THREADS) --only drc --out build/signoff/dpp_top_metal_extra_drc

.PHONY: top-power-extra-drc
top-power-extra-drc:
	signoff run signoff/dpp_top_power_extra_drc.toml -j $(THREADS) --only drc --out build/signoff/dpp_top_power_extra_drc

# SIGN-OFF
# Builds both levels to GDS and releases 1.0.1 and 1.0.2 from them, then runs the sign-off command
# on each configuration and every project check. Every step runs even after a failure, and the summary
# lists them all.
SIGNOFF_STEPS_1_0 = signoff-tile signoff-top flat-timing flat-negative physical-check physical-negative \
  scan-shift scan-negative four-state tile-check top-check wells-check wells-negative views views-check \
  views-negative
SIGNOFF_STEPS_1_0_1 = signoff-tile-metal signoff-top-metal flat-timing-metal flat-negative-metal \
  physical-check-metal physical-negative-metal scan-shift-metal scan-negative-metal four-state-metal \
  wells-check-metal views-metal views-check-metal views-negative-metal release-sums release-sums-negative

SIGNOFF_STEPS_1_0_2 = signoff-tile-power signoff-top-power flat-timing-power flat-negative-power \
  physical-check-power physical-negative-power tile-check-power scan-shift-power scan-negative-power \
  four-state-power wells-check-power views-power views-check-power views-negative-power

# The releases whose steps run; SIGNOFF_RELEASES="1.0 1.0.1" leaves release 1.0.2's out of a run.
SIGNOFF_RELEASES ?= 1.0 1.0.1 1.0.2
SIGNOFF_STEP_COUNT = $(words $(foreach release,$(SIGNOFF_RELEASES),$(SIGNOFF_STEPS_$(subst .,_,$(release)))))

.PHONY: signoff signoff-build signoff-tile signoff-top signoff-steps-1.0 signoff-steps-1.0.1
.PHONY: signoff-steps-1.0.2
signoff-build:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory eco-metal
	$(MAKE) --no-print-directory eco-power

signoff-tile:
	signoff run signoff/dpp_tile.toml -j $(THREADS) --record --out build/signoff/dpp_tile

# Every check of the top in one run, DRC with the kit's main rules among them, so that the run's
# verdict is the top's sign-off (a run of part of the checks ends PARTIAL).
signoff-top:
	signoff run signoff/dpp_top.toml -j $(THREADS) --record --out build/signoff/dpp_top

# Each release's steps run in order, and the three releases side by side. Every step runs even
# after a failure, and the summary lists them all.
define signoff_steps
	@mkdir -p build/signoff
	@rm -f build/signoff/steps_$(1).txt
	@for step in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1; then result=passed; \
	  else result=FAILED; fi; \
	  echo "$$step $$result in $$(( $$(date +%s) - start )) s" | tee -a build/signoff/steps_$(1).txt; \
	done
endef

signoff-steps-1.0:
	$(call signoff_steps,1.0,$(SIGNOFF_STEPS_1_0))

signoff-steps-1.0.1:
	$(call signoff_steps,1.0.1,$(SIGNOFF_STEPS_1_0_1))

signoff-steps-1.0.2:
	$(call signoff_steps,1.0.2,$(SIGNOFF_STEPS_1_0_2))

signoff: signoff-build
	@rm -f build/signoff/steps.txt $(foreach release,$(SIGNOFF_RELEASES),build/signoff/steps_$(release).txt)
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_RELEASES)) $(foreach release,$(SIGNOFF_RELEASES),signoff-steps-$(release)) || true
	@cat $(foreach release,$(SIGNOFF_RELEASES),build/signoff/steps_$(release).txt) > build/signoff/steps.txt
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory power-breakdown > build/signoff/power-breakdown.log 2>&1; then result=passed; \
	else result=FAILED; fi; \
	echo "power-breakdown $$result in $$(( $$(date +%s) - start )) s" | tee -a build/signoff/steps.txt
	@echo "=== steps"; cat build/signoff/steps.txt
	@passed=$$(grep -c ' passed in ' build/signoff/steps.txt); failed=$$(grep -c ' FAILED in ' build/signoff/steps.txt); \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $$(( $(SIGNOFF_STEP_COUNT) + 1 ))