TOP_THREADS ?= 4
TOP_BUILD ?= build/dpp_top
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_ORFS)/results/ihp-sg13g2/dpp_top/base
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_SDC = $(wildcard flow/constraints/dpp_top_*.sdc)
TOP_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_SCRIPTS = flow/top/load.tcl flow/top/top.mk flow/top/config.mk

# MACRO VIEWS
TOP_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_TILE_VIEWS ?= build/dpp_tile/views
TOP_TILE_FILES = $(TOP_TILE_VIEWS)/dpp_tile.lef $(foreach corner,slow typ fast,$(TOP_TILE_VIEWS)/dpp_tile_$(corner).lib) \
  $(TOP_TILE_VIEWS)/dpp_tile_latency.txt
TOP_TILE_GDS ?= build/dpp_tile/6_final.gds

# The kit's list of cells that the flow may not add.
TOP_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

TOP_ENV = TOP_BUILD=$(TOP_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TOP_SRAM_DIR=$(TOP_SRAM_DIR) \
  TOP_SRAMS="$(TOP_SRAMS)" TOP_DONT_USE="$(TOP_DONT_USE)" TOP_TILE_LEF=$(TOP_TILE_VIEWS)/dpp_tile.lef \
  TOP_TILE_LIB_SLOW=$(TOP_TILE_VIEWS)/dpp_tile_slow.lib TOP_TILE_LIB_TYP=$(TOP_TILE_VIEWS)/dpp_tile_typ.lib \
  TOP_TILE_LIB_FAST=$(TOP_TILE_VIEWS)/dpp_tile_fast.lib TOP_TILE_LATENCY=$(TOP_TILE_VIEWS)/dpp_tile_latency.txt \
  QT_QPA_PLATFORM=offscreen
TOP_OPENROAD = $(TOP_ENV) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# ORFS runs in a clean environment, so that no other level's exported flow settings reach it.
TOP_ORFS_MAKE = env -i PATH="$$PATH" HOME="$$HOME" TERM=xterm TMPDIR=/tmp PDK_ROOT="$(PDK_ROOT)" \
  FLOW_HOME="$(FLOW_HOME)" PYTHON_EXE="$(PYTHON_EXE)" \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) VERILOG_FILES="$(abspath $(TOP_RTL))"

# Runs one of the top's Tcl stages with its log, and fails on a constraint that matches nothing.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top stage $(or $(2),$(1)) started $$(date +%T)"
	@start=$$(date +%s); \
	$(3) $(TOP_OPENROAD) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(or $(2),$(1)).log 2>&1; status=$$?; \
	echo "top stage $(or $(2),$(1)) took $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/reports/$(or $(2),$(1))_time.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(TOP_BUILD)/logs/$(or $(2),$(1)).log; echo "top stage $(or $(2),$(1)) failed, see $(TOP_BUILD)/logs/$(or $(2),$(1)).log"; exit 1; fi
	@if grep -E '\[(WARNING|ERROR) (STA|ORD)-[0-9]+\].*(not found|matched nothing|unconnected)' $(TOP_BUILD)/logs/$(or $(2),$(1)).log; then \
	  echo "top stage $(or $(2),$(1)): a constraint or connection is missing"; exit 1; fi
endef

# CONTENT STAMPS
# A stage is redone when the checksum of its inputs changes, not their dates. Each stamp is
# rewritten only when the checksum differs, so make sees a new date only then.
.PHONY: TOP_FORCE
TOP_FORCE:

$(TOP_STAMPS)/%.sum: TOP_FORCE
	@mkdir -p $(TOP_STAMPS)
	@{ sha256sum $(TOP_INPUTS_$*) | cut -c1-64; echo "$(TOP_RTL)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of top $* changed"; fi

TOP_INPUTS_synth = $(TOP_RTL) $(TOP_SDC) flow/top/config.mk flow/top/synth_blackbox.tcl design.json
TOP_INPUTS_floorplan = $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_TILE_FILES)
TOP_INPUTS_pdn = $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_SCRIPTS)
TOP_INPUTS_place = $(TOP_BUILD)/3_pdn.odb flow/top/place.tcl flow/top/report.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_TILE_FILES)

TOP_INPUTS_cts = $(TOP_BUILD)/4_place.odb flow/top/cts.tcl flow/top/cts_repair.tcl flow/top/hold.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_TILE_FILES)
TOP_INPUTS_grt = $(TOP_BUILD)/5_cts.odb flow/top/route.tcl flow/top/hold.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_TILE_FILES)
TOP_INPUTS_droute = $(TOP_BUILD)/5_1_grt.odb flow/top/droute.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_TILE_FILES)
TOP_INPUTS_final = $(TOP_BUILD)/5_2_route.odb flow/top/final.tcl flow/top/eco.tcl flow/top/eco_critical.tcl flow/stream.sh $(TOP_SCRIPTS) $(TOP_SDC) \
  $(TOP_TILE_FILES) $(TOP_TILE_GDS) signoff/dpp_top.toml signoff/dpp_top.limits.toml

$(TOP_STAMPS)/floorplan.sum: | $(TOP_BUILD)/1_synth.v
$(TOP_STAMPS)/pdn.sum: | $(TOP_BUILD)/2_floorplan.odb
$(TOP_STAMPS)/place.sum: | $(TOP_BUILD)/3_pdn.odb
$(TOP_STAMPS)/cts.sum: | $(TOP_BUILD)/4_place.odb
$(TOP_STAMPS)/grt.sum: | $(TOP_BUILD)/5_cts.odb
$(TOP_STAMPS)/droute.sum: | $(TOP_BUILD)/5_1_grt.odb
$(TOP_STAMPS)/final.sum: | $(TOP_BUILD)/5_2_route.odb

# SYNTHESIS
# Only the netlist is taken from ORFS: the tile is a black box, so synthesis needs no tile views.
$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth.sum
	rm -rf $(TOP_ORFS)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@start=$$(date +%s); \
	$(TOP_ORFS_MAKE) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/synth.log; exit 1; }; \
	echo "top stage synth took $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/reports/synth_time.txt
	cp $(TOP_ORFS)/reports/ihp-sg13g2/dpp_top/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# OWN STAGES
$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	$(call top_stage,floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn.sum
	$(call top_stage,pdn)

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place.sum
	$(call top_stage,place)
	$(call top_stage,report)

# Hold is repaired one corner a session, slow first.
$(TOP_BUILD)/5_cts.odb: $(TOP_STAMPS)/cts.sum
	$(call top_stage,cts)
	$(call top_stage,cts_repair)
	$(call top_stage,hold,hold_slow,HOLD_CORNER=slow HOLD_DATABASE=5_cts.odb)
	$(call top_stage,hold,hold_fast,HOLD_CORNER=fast HOLD_DATABASE=5_cts.odb)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_STAMPS)/grt.sum
	$(call top_stage,route)
	grep -A10 'GRT-0096' $(TOP_BUILD)/logs/route.log > $(TOP_BUILD)/reports/grt_overflow.txt
	$(call top_stage,hold,grt_hold_slow,HOLD_CORNER=slow HOLD_DATABASE=5_1_grt.odb)
	$(call top_stage,hold,grt_hold_fast,HOLD_CORNER=fast HOLD_DATABASE=5_1_grt.odb)

$(TOP_BUILD)/5_2_route.odb: $(TOP_STAMPS)/droute.sum
	$(call top_stage,droute)

# ECO ROUNDS
# Each round times the routed database on the sign-off command's extraction of it at one corner
# (its parasitics check alone), repairs, routes the changed nets, and fills again: the slow round
# balances the clock gates' branches and the memories and repairs setup and hold, the fast round
# repairs hold.
define top_eco_round
	signoff run signoff/dpp_top.toml -D top_build=$(TOP_BUILD) -j $(TOP_THREADS) --only parasitics \
	  --out $(TOP_BUILD)/eco_rc_$(1) > $(TOP_BUILD)/logs/eco_rc_$(1).log 2>&1 || { tail -5 $(TOP_BUILD)/logs/eco_rc_$(1).log; exit 1; }
	$(if $(filter fast,$(1)),$(call top_stage,eco_critical,eco_critical,ECO_INPUT=6_final.odb \
	  ECO_SPEF=$(TOP_BUILD)/eco_rc_fast/parasitics/slow_1p08V_125C.spef ECO_CRITICAL_NETS=$(TOP_BUILD)/eco_critical_nets.txt))
	$(call top_stage,eco,eco_$(1),ECO_CORNER=$(1) ECO_INPUT=6_final.odb ECO_OUTPUT=5_3_eco_$(1).odb \
	  ECO_SPEF=$(TOP_BUILD)/eco_rc_$(1)/parasitics/$(2) ECO_CRITICAL_NETS=$(TOP_BUILD)/eco_critical_nets.txt)
	$(call top_stage,final,final_eco_$(1),FINAL_INPUT=5_3_eco_$(1).odb)
endef

# Fill, extraction and the GDS, with the tiles' and memories' layouts merged in.
TOP_SRAM_LEFS = $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lef/$(sram).lef)
TOP_SRAM_GDS = $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_DIR)/gds/$(sram).gds)
$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/final.sum
	$(call top_stage,final)
	$(call top_eco_round,slow,slow_1p08V_125C.spef)
	$(call top_eco_round,fast,fast_1p32V_m40C.spef)
	flow/stream.sh dpp_top $(TOP_BUILD)/gds/6_final.def $(TOP_BUILD)/6_final.gds \
	  $(TOP_SRAM_LEFS) $(TOP_TILE_VIEWS)/dpp_tile.lef -- $(TOP_SRAM_GDS) $(TOP_TILE_GDS) > $(TOP_BUILD)/logs/stream.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/stream.log; exit 1; }

# TARGETS
.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-final top-ci top-check
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-final: $(TOP_BUILD)/6_final.odb

# CI judges the top's sources and bench, and its constraints on the synthesized netlist, where the
# tile is a black box with its RTL's ports.
top-ci: $(TOP_BUILD)/1_synth.v
	signoff run signoff/dpp_top.toml -j $(TOP_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_ci_top
	signoff run signoff/dpp_top.toml -j $(TOP_THREADS) --early $(TOP_BUILD)/1_synth.v

# The shared floorplan and scan check, with the top's targets.
top-check: $(TOP_BUILD)/4_place.odb
	CHECK_DATABASE=$(TOP_BUILD)/4_place.odb CHECK_TARGETS=flow/top/targets.tcl \
	  CHECK_CONFIG=flow/top/config.mk $(TOP_OPENROAD) flow/check_targets.tcl
