include flow/tile/config.mk

SHELL = /bin/bash

THREADS ?= 4
TOP_THREADS ?= 4
ECO = build/eco/low_power
ECO_SOURCE = $(ECO)/src
ECO_TILE = $(ECO)/dpp_tile
ECO_TOP = $(ECO)/dpp_top
ECO_STAMPS = $(ECO)/stamps
ECO_SCRIPTS = eco/low_power

RELEASE_TOP = build/eco/metal_antenna/dpp_top

# Release 1.0's core target, from its floorplan report, so that the outline and pins are release
# 1.0.1's whatever the patched netlist's area.
RELEASE_CORE_TARGET = 912546

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export DONT_USE_CELLS = $(TILE_DONT_USE)
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_SRAM_LEFS = $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(sram).lef)
TOP_SRAM_GDS = $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_DIR)/gds/$(sram).gds)
TOP_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# The top's stages read the low-power tile's views.
export TOP_SRAM_DIR TOP_SRAMS TOP_DONT_USE
TOP_ENV = TOP_BUILD=$(ECO_TOP) TOP_TILE_LEF=$(ECO_TILE)/views/dpp_tile.lef TOP_TILE_LIB_SLOW=$(ECO_TILE)/views/dpp_tile_slow.lib \
  TOP_TILE_LIB_TYP=$(ECO_TILE)/views/dpp_tile_typ.lib TOP_TILE_LIB_FAST=$(ECO_TILE)/views/dpp_tile_fast.lib \
  TOP_TILE_LATENCY=$(ECO_TILE)/views/dpp_tile_latency.txt

# Runs one stage on a build folder with its log, and fails on a constraint that matched nothing.
define eco_stage
	@mkdir -p $(2)/logs $(2)/reports
	@echo "eco stage $(3) started $$(date +%T)"
	@start=$$(date +%s); \
	$(4) $(1) > $(2)/logs/$(3).log 2>&1; status=$$?; \
	echo "eco stage $(3) took $$(( $$(date +%s) - start )) s" | tee $(2)/reports/$(3)_time.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(2)/logs/$(3).log; echo "eco stage $(3) failed, see $(2)/logs/$(3).log"; exit 1; fi
	@if grep -E '\[(WARNING|ERROR) (STA|ORD)-[0-9]+\].*(not found|matched nothing|unconnected)' $(2)/logs/$(3).log; then \
	  echo "eco stage $(3): a constraint or connection is missing"; exit 1; fi
endef

# CONTENT STAMPS
# A stage is redone when the checksum of its inputs changes, not their dates.
.PHONY: FORCE
FORCE:

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(ECO_STAMPS)
	@set -o pipefail; sha256sum $(ECO_INPUTS_$*) | cut -c1-64 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco $* changed"; fi

# PATCHED SOURCES
ECO_TILE_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dpp_tile_power.json'))['files']))")
ECO_INPUTS_source = $(ECO_SCRIPTS)/rtl.patch $(ECO_SCRIPTS)/prepare.sh \
  $(shell find rtl tb tests designs design.json -type f -not -path 'tests/cases/*' -not -name '*.pyc' | sort)

$(ECO_SOURCE)/prepared: $(ECO_STAMPS)/source.sum
	$(ECO_SCRIPTS)/prepare.sh $(ECO_SOURCE)
	touch $@

# TILE TO PLACEMENT
# The tile's own stages, synthesis to placement, on the patched RTL in this build folder.
TILE_MAKE = TILE_CORE_AREA=$(RELEASE_CORE_TARGET) $(MAKE) --no-print-directory -f flow/tile/tile.mk THREADS=$(THREADS) \
  TILE_BUILD=$(ECO_TILE) TILE_CORE_AREA=$(RELEASE_CORE_TARGET) VERILOG_FILES="$(abspath $(ECO_TILE_RTL_FILES))"

.PHONY: tile-place tile-check
tile-place: $(ECO_SOURCE)/prepared
	$(TILE_MAKE) place

tile-check: $(ECO_SOURCE)/prepared
	$(TILE_MAKE) check

# CLOCK TREE AND ROUTE
# The release's stage scripts but for the clock tree, which is this release's own.
ECO_INPUTS_cts = $(ECO_TILE)/3_place.odb $(ECO_SCRIPTS)/cts.tcl $(ECO_SCRIPTS)/clock_sizing.tcl flow/tile/load.tcl \
  flow/tile/config.mk $(wildcard flow/constraints/dpp_tile_*.sdc)
ECO_INPUTS_grt = $(ECO_TILE)/4_cts.odb flow/tile/route.tcl flow/tile/load.tcl flow/tile/config.mk
ECO_INPUTS_droute = $(ECO_TILE)/5_1_grt.odb flow/tile/droute.tcl flow/tile/load.tcl flow/tile/config.mk
ECO_INPUTS_final = $(ECO_TILE)/5_2_route.odb flow/tile/final.tcl flow/tile/load.tcl flow/stream.sh flow/tile/config.mk
ECO_INPUTS_views = $(ECO_TILE)/6_final.odb flow/tile/write_views.tcl flow/tile/load.tcl signoff/dpp_tile_power.toml \
  signoff/dpp_tile.limits.toml $(wildcard flow/constraints/dpp_tile_*.sdc)

$(ECO_STAMPS)/cts.sum: | tile-place
$(ECO_STAMPS)/grt.sum: | $(ECO_TILE)/4_cts.odb
$(ECO_STAMPS)/droute.sum: | $(ECO_TILE)/5_1_grt.odb
$(ECO_STAMPS)/final.sum: | $(ECO_TILE)/5_2_route.odb
$(ECO_STAMPS)/views.sum: | $(ECO_TILE)/6_final.odb

$(ECO_TILE)/4_cts.odb: $(ECO_STAMPS)/cts.sum
	$(call eco_stage,$(OPENROAD) $(ECO_SCRIPTS)/cts.tcl,$(ECO_TILE),cts,TILE_BUILD=$(ECO_TILE))

$(ECO_TILE)/5_1_grt.odb: $(ECO_STAMPS)/grt.sum
	$(call eco_stage,$(OPENROAD) flow/tile/route.tcl,$(ECO_TILE),grt,TILE_BUILD=$(ECO_TILE))
	grep -A10 'GRT-0096' $(ECO_TILE)/logs/grt.log > $(ECO_TILE)/reports/grt_overflow.txt

$(ECO_TILE)/5_2_route.odb: $(ECO_STAMPS)/droute.sum
	$(call eco_stage,$(OPENROAD) flow/tile/droute.tcl,$(ECO_TILE),droute,TILE_BUILD=$(ECO_TILE))

$(ECO_TILE)/6_final.odb: $(ECO_STAMPS)/final.sum
	$(call eco_stage,$(OPENROAD) flow/tile/final.tcl,$(ECO_TILE),final,TILE_BUILD=$(ECO_TILE))
	flow/stream.sh dpp_tile $(ECO_TILE)/gds/6_final.def $(ECO_TILE)/6_final.gds > $(ECO_TILE)/logs/stream.log 2>&1 \
	  || { tail -20 $(ECO_TILE)/logs/stream.log; exit 1; }
	@md5sum $@ $(ECO_TILE)/gds/6_final.def $(ECO_TILE)/6_final.gds | tee $(ECO_TILE)/reports/md5.txt

# One corner a session, from the sign-off command's extraction, as in the tile's own views stage.
$(ECO_TILE)/views/dpp_tile.lef: $(ECO_STAMPS)/views.sum
	@mkdir -p $(ECO_TILE)/views $(ECO_TILE)/logs
	signoff run signoff/dpp_tile_power.toml -j $(THREADS) --only parasitics --out $(ECO_TILE)/signoff_rc \
	  > $(ECO_TILE)/logs/extraction.log 2>&1 || { tail -20 $(ECO_TILE)/logs/extraction.log; exit 1; }
	$(call eco_stage,$(OPENROAD) flow/tile/write_views.tcl,$(ECO_TILE),write_views_slow,TILE_BUILD=$(ECO_TILE) VIEW_CORNER=slow)
	$(call eco_stage,$(OPENROAD) flow/tile/write_views.tcl,$(ECO_TILE),write_views_typ,TILE_BUILD=$(ECO_TILE) VIEW_CORNER=typ)
	$(call eco_stage,$(OPENROAD) flow/tile/write_views.tcl,$(ECO_TILE),write_views_fast,TILE_BUILD=$(ECO_TILE) VIEW_CORNER=fast)
	@if cmp -s $@ build/eco/metal_antenna/dpp_tile/views/dpp_tile.lef; then echo "eco: the tile's LEF equals release 1.0.1's"; \
	  else echo "eco: the tile's LEF differs from release 1.0.1's"; diff $@ build/eco/metal_antenna/dpp_tile/views/dpp_tile.lef | head -20; fi

# TOP
# Release 1.0.1's routed top, unchanged, with the low-power tile's views and layout: the top's
# final stage (fill, which finds no free site, extraction, outputs) and stream.
ECO_INPUTS_top = $(RELEASE_TOP)/6_final.odb $(ECO_TILE)/views/dpp_tile.lef $(ECO_TILE)/views/dpp_tile_slow.lib \
  $(ECO_TILE)/views/dpp_tile_fast.lib $(ECO_TILE)/6_final.gds flow/top/final.tcl flow/top/load.tcl flow/stream.sh \
  flow/constraints/dpp_top_flow.sdc

$(ECO_STAMPS)/top.sum: | $(ECO_TILE)/views/dpp_tile.lef

$(ECO_TOP)/6_final.odb: $(ECO_STAMPS)/top.sum
	rm -rf $(ECO_TOP)
	@mkdir -p $(ECO_TOP)
	cp $(RELEASE_TOP)/6_final.odb $(ECO_TOP)/5_2_route.odb
	$(call eco_stage,$(OPENROAD) flow/top/final.tcl,$(ECO_TOP),final,$(TOP_ENV) FINAL_INPUT=5_2_route.odb)
	flow/stream.sh dpp_top $(ECO_TOP)/gds/6_final.def $(ECO_TOP)/6_final.gds $(TOP_SRAM_LEFS) $(ECO_TILE)/views/dpp_tile.lef \
	  -- $(TOP_SRAM_GDS) $(ECO_TILE)/6_final.gds > $(ECO_TOP)/logs/stream.log 2>&1 || { tail -20 $(ECO_TOP)/logs/stream.log; exit 1; }
	@md5sum $@ $(ECO_TOP)/gds/6_final.def $(ECO_TOP)/6_final.gds $(RELEASE_TOP)/6_final.odb | tee $(ECO_TOP)/reports/md5.txt

# TARGETS
.PHONY: source tile views top
source: $(ECO_SOURCE)/prepared
tile: $(ECO_TILE)/6_final.odb
views: $(ECO_TILE)/views/dpp_tile.lef
top: $(ECO_TOP)/6_final.odb
