# Not built: the customer's requirements do not allow a rounded baseline (design review, item E1).
# These scripts run at commit ca544ba.
include flow/tile/config.mk

SHELL = /bin/bash

THREADS ?= 4
TOP_THREADS ?= 4
ECO = build/eco/baseline_rounding
ECO_SOURCE = $(ECO)/src
ECO_SYNTH = $(ECO)/tile_synth
ECO_TILE = $(ECO)/dpp_tile
ECO_TOP = $(ECO)/dpp_top
ECO_STAMPS = $(ECO)/stamps
ECO_SCRIPTS = eco/baseline_rounding

RELEASE_TILE = build/dpp_tile
RELEASE_TOP = build/dpp_top

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export DONT_USE_CELLS = $(TILE_DONT_USE)
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# Runs one Tcl stage on a build folder with its log, and fails on a constraint that matched nothing.
define eco_stage
	@mkdir -p $(2)/logs $(2)/reports
	@echo "eco stage $(3) started $$(date +%T)"
	@start=$$(date +%s); \
	TILE_BUILD=$(2) $(4) $(OPENROAD) $(1) > $(2)/logs/$(3).log 2>&1; status=$$?; \
	echo "eco stage $(3) took $$(( $$(date +%s) - start )) s" | tee $(2)/reports/$(3)_time.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(2)/logs/$(3).log; echo "eco stage $(3) failed, see $(2)/logs/$(3).log"; exit 1; fi
	@if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matched nothing)' $(2)/logs/$(3).log; then \
	  echo "eco stage $(3): a constraint matches nothing"; exit 1; fi
endef

# CONTENT STAMPS
# A stage is redone when the checksum of its inputs changes, not their dates.
.PHONY: FORCE
FORCE:

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(ECO_INPUTS_$*) | cut -c1-64 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco $* changed"; fi

# PATCHED SOURCES
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dpp_top_rounding.json'))['files']))")
ECO_TILE_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dpp_tile_rounding.json'))['files']))")
ECO_INPUTS_source = $(wildcard $(ECO_SCRIPTS)/*.patch) $(ECO_SCRIPTS)/prepare.sh \
  $(shell find rtl tb model tests designs design.json -type f -not -path 'tests/cases/*' -not -name '*.pyc' | sort)

$(ECO_SOURCE)/prepared: $(ECO_STAMPS)/source.sum
	$(ECO_SCRIPTS)/prepare.sh $(ECO_SOURCE)
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The tile's own synthesis script on the patched sources, for equiv.
$(ECO_SYNTH)/1_synth.v: $(ECO_SOURCE)/prepared
	$(MAKE) --no-print-directory -f flow/tile/tile.mk THREADS=$(THREADS) TILE_BUILD=$(ECO_SYNTH) \
	  VERILOG_FILES="$(abspath $(ECO_TILE_RTL_FILES))" synth

# The top's netlist, with the tile as a black box, from the patched sources.
$(ECO_TOP)/1_synth.v: $(ECO_SOURCE)/prepared
	$(MAKE) --no-print-directory -f Makefile TOP_THREADS=$(TOP_THREADS) TOP_BUILD=$(ECO_TOP) \
	  TOP_RTL="$(ECO_RTL_FILES)" $(ECO_TOP)/1_synth.v

# TILE
# The netlist edit, placement and routing on release 1.0's routed tile, then the flow's own final
# stage (fill, extraction, outputs) and stream.
ECO_INPUTS_tile = $(RELEASE_TILE)/6_final.odb $(ECO_SCRIPTS)/eco.tcl $(ECO_SCRIPTS)/picture.tcl flow/tile/final.tcl flow/tile/load.tcl flow/tile/config.mk flow/stream.sh flow/constraints/dpp_tile_flow.sdc

$(ECO_TILE)/6_final.odb: $(ECO_STAMPS)/tile.sum
	rm -rf $(ECO_TILE)
	$(call eco_stage,$(ECO_SCRIPTS)/eco.tcl,$(ECO_TILE),eco,ECO_START=$(RELEASE_TILE)/6_final.odb)
	$(call eco_stage,flow/tile/final.tcl,$(ECO_TILE),final)
	flow/stream.sh dpp_tile $(ECO_TILE)/gds/6_final.def $(ECO_TILE)/6_final.gds > $(ECO_TILE)/logs/stream.log 2>&1 \
	  || { tail -20 $(ECO_TILE)/logs/stream.log; exit 1; }
	@md5sum $@ $(RELEASE_TILE)/6_final.odb | tee $(ECO_TILE)/reports/md5.txt
	for lane in 0 1; do \
	  PICTURE_DATABASE=$@ PICTURE_LANE=$$lane PICTURE_FILE=$(ECO_TILE)/reports/eco_lane$$lane.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -exit $(ECO_SCRIPTS)/picture.tcl > $(ECO_TILE)/logs/picture_lane$$lane.log 2>&1 \
	    || { tail -5 $(ECO_TILE)/logs/picture_lane$$lane.log; exit 1; }; \
	done

# One corner a session, from the sign-off command's extraction of the ECO layout, as in the tile's
# own views stage.
$(ECO_TILE)/views/dpp_tile.lef: $(ECO_TILE)/6_final.odb $(ECO_SYNTH)/1_synth.v $(ECO_SCRIPTS)/report.tcl
	@mkdir -p $(ECO_TILE)/views
	signoff run signoff/dpp_tile_rounding.toml -j $(THREADS) --only parasitics --out $(ECO_TILE)/signoff_rc \
	  > $(ECO_TILE)/logs/extraction.log 2>&1 || { tail -20 $(ECO_TILE)/logs/extraction.log; exit 1; }
	$(call eco_stage,flow/tile/write_views.tcl,$(ECO_TILE),write_views_slow,VIEW_CORNER=slow)
	$(call eco_stage,flow/tile/write_views.tcl,$(ECO_TILE),write_views_typ,VIEW_CORNER=typ)
	$(call eco_stage,flow/tile/write_views.tcl,$(ECO_TILE),write_views_fast,VIEW_CORNER=fast)
	$(call eco_stage,$(ECO_SCRIPTS)/report.tcl,$(ECO_TILE),report_release_slow,REPORT_CORNER=slow \
	  REPORT_DATABASE=$(RELEASE_TILE)/6_final.odb REPORT_SPEF_DIR=$(RELEASE_TILE)/signoff_rc/parasitics \
	  REPORT_OUTPUT=$(ECO_TILE)/reports/y1_release)
	$(call eco_stage,$(ECO_SCRIPTS)/report.tcl,$(ECO_TILE),report_release_fast,REPORT_CORNER=fast \
	  REPORT_DATABASE=$(RELEASE_TILE)/6_final.odb REPORT_SPEF_DIR=$(RELEASE_TILE)/signoff_rc/parasitics \
	  REPORT_OUTPUT=$(ECO_TILE)/reports/y1_release)
	$(call eco_stage,$(ECO_SCRIPTS)/report.tcl,$(ECO_TILE),report_eco_slow,REPORT_CORNER=slow \
	  REPORT_DATABASE=$(ECO_TILE)/6_final.odb REPORT_SPEF_DIR=$(ECO_TILE)/signoff_rc/parasitics \
	  REPORT_OUTPUT=$(ECO_TILE)/reports/y1_eco)
	$(call eco_stage,$(ECO_SCRIPTS)/report.tcl,$(ECO_TILE),report_eco_fast,REPORT_CORNER=fast \
	  REPORT_DATABASE=$(ECO_TILE)/6_final.odb REPORT_SPEF_DIR=$(ECO_TILE)/signoff_rc/parasitics \
	  REPORT_OUTPUT=$(ECO_TILE)/reports/y1_eco)
	@cat $(ECO_TILE)/reports/y1_release_slow.txt $(ECO_TILE)/reports/y1_release_fast.txt \
	  $(ECO_TILE)/reports/y1_eco_slow.txt $(ECO_TILE)/reports/y1_eco_fast.txt
	@if cmp -s $@ $(RELEASE_TILE)/views/dpp_tile.lef; then echo "eco: the tile's LEF equals release 1.0's"; \
	  else echo "eco: the tile's LEF differs from release 1.0's"; diff $@ $(RELEASE_TILE)/views/dpp_tile.lef | head -20; fi

# TOP
# Release 1.0's routed top, unchanged, streamed with the ECO tile's layout.
TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

$(ECO_TOP)/6_final.odb: $(RELEASE_TOP)/6_final.odb $(ECO_TILE)/views/dpp_tile.lef $(ECO_TOP)/1_synth.v
	@mkdir -p $(ECO_TOP)/gds $(ECO_TOP)/logs $(ECO_TOP)/reports
	cp $(RELEASE_TOP)/6_final.odb $(RELEASE_TOP)/6_final.v $(ECO_TOP)/
	cp $(RELEASE_TOP)/gds/6_final.def $(ECO_TOP)/gds/
	flow/stream.sh dpp_top $(ECO_TOP)/gds/6_final.def $(ECO_TOP)/6_final.gds \
	  $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(sram).lef) $(ECO_TILE)/views/dpp_tile.lef \
	  -- $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_DIR)/gds/$(sram).gds) $(ECO_TILE)/6_final.gds \
	  > $(ECO_TOP)/logs/stream.log 2>&1 || { tail -20 $(ECO_TOP)/logs/stream.log; rm -f $@; exit 1; }
	@if diff -q <(grep -v '^ *(\* src = ' $(ECO_TOP)/1_synth.v) <(grep -v '^ *(\* src = ' $(RELEASE_TOP)/1_synth.v) > /dev/null; \
	  then echo "eco: the top's synthesis equals release 1.0's but for source attributes"; \
	  else echo "eco: the top's synthesis differs from release 1.0's"; fi

# TARGETS
.PHONY: source synth tile views top
source: $(ECO_SOURCE)/prepared
synth: $(ECO_SYNTH)/1_synth.v $(ECO_TOP)/1_synth.v
tile: $(ECO_TILE)/6_final.odb
views: $(ECO_TILE)/views/dpp_tile.lef
top: $(ECO_TOP)/6_final.odb
