include flow/tile/config.mk

THREADS ?= 4
TILE_BUILD ?= build/dpp_tile
TILE_ORFS = $(TILE_BUILD)/orfs
TILE_RESULTS = $(TILE_ORFS)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMPS = $(TILE_BUILD)/stamps
TILE_SDC = $(wildcard flow/constraints/dpp_tile_*.sdc)

export TILE_BUILD
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export DONT_USE_CELLS = $(TILE_DONT_USE)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(CURDIR)/$(TILE_ORFS) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(TILE_DONT_USE)"
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# Runs one of the tile's Tcl stages with its log under the given name, and fails on a constraint
# that matched nothing.
define run_stage
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@echo "stage $(2) started $$(date +%T)"
	@start=$$(date +%s); \
	$(3) $(OPENROAD) flow/tile/$(1).tcl > $(TILE_BUILD)/logs/$(2).log 2>&1; status=$$?; \
	echo "stage $(2) took $$(( $$(date +%s) - start )) s" | tee $(TILE_BUILD)/reports/$(2)_time.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(TILE_BUILD)/logs/$(2).log; echo "stage $(2) failed, see $(TILE_BUILD)/logs/$(2).log"; exit 1; fi
	@if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matched nothing)' $(TILE_BUILD)/logs/$(2).log; then \
	  echo "stage $(2): a constraint matches nothing"; exit 1; fi
endef

# CONTENT STAMPS
# A stage is redone when the checksum of its inputs changes, not their dates. Each stamp is
# rewritten only when the checksum differs, so make sees a new date only then.
.PHONY: FORCE
FORCE:

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(INPUTS_$*) | cut -c1-64; echo "$(SETTINGS_$*)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

SETTINGS = $(TILE_CORE_AREA) $(TILE_DONT_USE)

# SYNTHESIS
INPUTS_synth = flow/tile/config.mk $(TILE_SDC) $(VERILOG_FILES)
SETTINGS_synth = $(SETTINGS) $(VERILOG_FILES)

$(TILE_BUILD)/1_synth.odb: $(STAMPS)/synth.sum
	@mkdir -p $(TILE_BUILD)/reports
	rm -rf $(TILE_ORFS)/results $(TILE_ORFS)/logs $(TILE_ORFS)/reports $(TILE_ORFS)/objects
	@mkdir -p $(TILE_BUILD)/logs
	@start=$$(date +%s); \
	$(ORFS) synth > $(TILE_BUILD)/logs/synth.log 2>&1 || { tail -30 $(TILE_BUILD)/logs/synth.log; exit 1; }; \
	echo "stage synth took $$(( $$(date +%s) - start )) s" | tee $(TILE_BUILD)/reports/synth_time.txt
	@if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matched nothing)' $(TILE_BUILD)/logs/synth.log; then \
	  echo "stage synth: a constraint matches nothing"; exit 1; fi
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_BUILD)/1_synth.v
	cp $(TILE_ORFS)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(TILE_BUILD)/reports/synth_stat.txt
	python3 flow/tile/count_cells.py $(TILE_BUILD)/reports/synth_stat.txt | tee $(TILE_BUILD)/reports/synth_cells.txt
	cp $(TILE_RESULTS)/1_synth.odb $@

# OWN STAGES
INPUTS_floorplan = $(TILE_BUILD)/1_synth.odb flow/tile/floorplan.tcl flow/tile/load.tcl flow/tile/config.mk flow/tile/tile.mk $(TILE_SDC)
SETTINGS_floorplan = $(SETTINGS)
INPUTS_scan = $(TILE_BUILD)/2_1_floorplan.odb flow/tile/scan.tcl flow/tile/load.tcl flow/tile/config.mk flow/tile/tile.mk $(TILE_SDC)
SETTINGS_scan = $(SETTINGS)
INPUTS_pdn = $(TILE_BUILD)/2_2_scan.odb flow/tile/pdn.tcl flow/tile/load.tcl flow/tile/config.mk flow/tile/tile.mk $(TILE_SDC)
SETTINGS_pdn = $(SETTINGS)
INPUTS_place = $(TILE_BUILD)/2_3_pdn.odb flow/tile/place.tcl flow/tile/report.tcl flow/tile/load.tcl flow/tile/config.mk flow/tile/tile.mk $(TILE_SDC)
SETTINGS_place = $(SETTINGS)
INPUTS_cts = $(TILE_BUILD)/3_place.odb flow/tile/cts.tcl flow/tile/load.tcl flow/tile/config.mk flow/tile/tile.mk $(TILE_SDC)
SETTINGS_cts = $(SETTINGS)
INPUTS_grt = $(TILE_BUILD)/4_cts.odb flow/tile/route.tcl flow/tile/load.tcl flow/tile/config.mk flow/tile/tile.mk $(TILE_SDC)
SETTINGS_grt = $(SETTINGS)
INPUTS_droute = $(TILE_BUILD)/5_1_grt.odb flow/tile/droute.tcl flow/tile/load.tcl flow/tile/config.mk flow/tile/tile.mk $(TILE_SDC)
SETTINGS_droute = $(SETTINGS)
INPUTS_final = $(TILE_BUILD)/5_2_route.odb flow/tile/final.tcl flow/stream.sh flow/tile/load.tcl flow/tile/config.mk flow/tile/tile.mk $(TILE_SDC)
SETTINGS_final = $(SETTINGS)
INPUTS_views = $(TILE_BUILD)/6_final.odb flow/tile/write_views.tcl flow/tile/load.tcl flow/tile/config.mk flow/tile/tile.mk $(TILE_SDC) \
  signoff/dpp_tile.toml signoff/dpp_tile.limits.toml
SETTINGS_views = $(SETTINGS)

$(STAMPS)/floorplan.sum: | $(TILE_BUILD)/1_synth.odb
$(STAMPS)/scan.sum: | $(TILE_BUILD)/2_1_floorplan.odb
$(STAMPS)/pdn.sum: | $(TILE_BUILD)/2_2_scan.odb
$(STAMPS)/place.sum: | $(TILE_BUILD)/2_3_pdn.odb
$(STAMPS)/cts.sum: | $(TILE_BUILD)/3_place.odb
$(STAMPS)/grt.sum: | $(TILE_BUILD)/4_cts.odb
$(STAMPS)/droute.sum: | $(TILE_BUILD)/5_1_grt.odb
$(STAMPS)/final.sum: | $(TILE_BUILD)/5_2_route.odb
$(STAMPS)/views.sum: | $(TILE_BUILD)/6_final.odb

$(TILE_BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan,floorplan)

$(TILE_BUILD)/2_2_scan.odb: $(STAMPS)/scan.sum
	$(call run_stage,scan,scan)

$(TILE_BUILD)/2_3_pdn.odb: $(STAMPS)/pdn.sum
	$(call run_stage,pdn,pdn)

$(TILE_BUILD)/3_place.odb: $(STAMPS)/place.sum
	$(call run_stage,place,place)
	grep -E 'GPL-00(4[1-7])|GPL-100[25]|DPL-002[1-3]' $(TILE_BUILD)/logs/place.log > $(TILE_BUILD)/reports/place_congestion.txt
	$(call run_stage,report,report)

$(TILE_BUILD)/4_cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,cts,cts)

$(TILE_BUILD)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(call run_stage,route,grt)
	grep -A10 'GRT-0096' $(TILE_BUILD)/logs/grt.log > $(TILE_BUILD)/reports/grt_overflow.txt

$(TILE_BUILD)/5_2_route.odb: $(STAMPS)/droute.sum
	$(call run_stage,droute,droute)

# Fill, extraction and the GDS, with the kit's cell layouts merged in.
$(TILE_BUILD)/6_final.odb: $(STAMPS)/final.sum
	$(call run_stage,final,final)
	flow/stream.sh dpp_tile $(TILE_BUILD)/gds/6_final.def $(TILE_BUILD)/6_final.gds > $(TILE_BUILD)/logs/stream.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/stream.log; exit 1; }

# One corner a session, because with several corners loaded every view gets the slow corner's
# clock-to-output. The views read the sign-off command's own extraction of each corner, which the
# top's sign-off then times against; the flow's single extraction is nominal.
TILE_VIEWS = $(TILE_BUILD)/views/dpp_tile.lef $(foreach corner,slow typ fast,$(TILE_BUILD)/views/dpp_tile_$(corner).lib)

$(TILE_BUILD)/views/dpp_tile.lef: $(STAMPS)/views.sum
	@mkdir -p $(TILE_BUILD)/views $(TILE_BUILD)/logs
	@echo "stage extraction started $$(date +%T)"
	@start=$$(date +%s); \
	signoff run signoff/dpp_tile.toml -D tile_build=$(TILE_BUILD) -j $(THREADS) --only parasitics \
	  --out $(TILE_BUILD)/signoff_rc > $(TILE_BUILD)/logs/extraction.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/extraction.log; exit 1; }; \
	echo "stage extraction took $$(( $$(date +%s) - start )) s" | tee $(TILE_BUILD)/reports/extraction_time.txt
	$(call run_stage,write_views,write_views_slow,VIEW_CORNER=slow)
	$(call run_stage,write_views,write_views_typ,VIEW_CORNER=typ)
	$(call run_stage,write_views,write_views_fast,VIEW_CORNER=fast)

# TARGETS
.PHONY: synth floorplan scan pdn place cts grt route final views check early
synth: $(TILE_BUILD)/1_synth.odb
floorplan: $(TILE_BUILD)/2_1_floorplan.odb
scan: $(TILE_BUILD)/2_2_scan.odb
pdn: $(TILE_BUILD)/2_3_pdn.odb
place: $(TILE_BUILD)/3_place.odb
cts: $(TILE_BUILD)/4_cts.odb
grt: $(TILE_BUILD)/5_1_grt.odb
route: $(TILE_BUILD)/5_2_route.odb
final: $(TILE_BUILD)/6_final.odb
views: $(TILE_BUILD)/views/dpp_tile.lef

check: $(TILE_BUILD)/3_place.odb
	CHECK_DATABASE=$(TILE_BUILD)/3_place.odb CHECK_TARGETS=flow/tile/targets.tcl \
	  CHECK_CONFIG=flow/tile/config.mk $(OPENROAD) flow/check_targets.tcl
