VIEWS_OUT ?= build/views
VIEWS_TILE_BUILD ?= build/dpp_tile
VIEWS_TOP_BUILD ?= build/dpp_top
# The tile's views are written from the sign-off command's extraction in the tile's build folder
# (flow/tile/tile.mk), and that extraction is handed off with them.
VIEWS_TILE_SPEF ?= $(VIEWS_TILE_BUILD)/signoff_rc/parasitics
VIEWS_TOP_SPEF ?= build/signoff/dpp_top/parasitics
VIEWS_LEVELS ?= dpp_tile dpp_top
VIEWS_JOBS ?= $(or $(THREADS),4)

VIEWS_TILE = $(VIEWS_OUT)/dpp_tile
VIEWS_TOP = $(VIEWS_OUT)/dpp_top
VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift capture
VIEWS_EXTRACTION_slow = slow_1p08V_125C
VIEWS_EXTRACTION_typ = typ_1p20V_25C
VIEWS_EXTRACTION_fast = fast_1p32V_m40C

# Sessions run side by side on one thread each, VIEWS_JOBS at a time.
VIEWS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 QT_QPA_PLATFORM=offscreen
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
VIEWS_STA = sta -no_init -no_splash -threads 1 -exit
VIEWS_PYTHON = openroad -no_init -no_splash -threads 1 -python -exit

# Runs one session with its log, under the target's own settings in VIEWS_SESSION. A warning or
# an error in the log fails it, because the timer goes on after a file or an object that it could
# not find.
define views_session
	@mkdir -p $(VIEWS_LOGS) $(@D)
	@start=$$(date +%s); \
	$(VIEWS_ENV) $(VIEWS_SESSION) $(1) > $(VIEWS_LOGS)/$(2).log 2>&1; status=$$?; \
	echo "views: $(2) took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(VIEWS_LOGS)/$(2).log; echo "views: $(2) failed, see $(VIEWS_LOGS)/$(2).log"; rm -f $@; exit 1; fi
	@if grep -E '\[(WARNING|ERROR)|^Error' $(VIEWS_LOGS)/$(2).log; then echo "views: $(2) has warnings, see $(VIEWS_LOGS)/$(2).log"; rm -f $@; exit 1; fi
endef

# INPUTS
VIEWS_TILE_INPUTS = $(addprefix $(VIEWS_TILE_BUILD)/,6_final.gds 6_final.v 6_final.odb views/dpp_tile.lef) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE_BUILD)/views/dpp_tile_$(corner).lib $(VIEWS_TILE_SPEF)/$(VIEWS_EXTRACTION_$(corner)).spef)
VIEWS_TOP_INPUTS = $(addprefix $(VIEWS_TOP_BUILD)/,6_final.gds 6_final.v 6_final.odb) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_SPEF)/$(VIEWS_EXTRACTION_$(corner)).spef)
VIEWS_INPUTS = $(VIEWS_TILE_INPUTS) $(if $(filter dpp_top,$(VIEWS_LEVELS)),$(VIEWS_TOP_INPUTS))

# TILE
# The tile's LEF and Liberty are the ones that the top was built and signed off with, the LEF
# with antenna areas added.
VIEWS_TILE_FILES = $(addprefix $(VIEWS_TILE)/,dpp_tile.gds dpp_tile.lef dpp_tile.v dpp_tile.pins \
  $(foreach corner,$(VIEWS_CORNERS),dpp_tile_$(corner).lib dpp_tile_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),dpp_tile_$(mode).sdc))

$(VIEWS_TILE)/dpp_tile.gds: $(VIEWS_TILE_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TILE)/dpp_tile.v: $(VIEWS_TILE_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TILE)/dpp_tile.lef: private VIEWS_SESSION = VIEWS_DATABASE=$(VIEWS_TILE_BUILD)/6_final.odb \
  VIEWS_LEF_IN=$(VIEWS_TILE_BUILD)/views/dpp_tile.lef VIEWS_LEF=$(VIEWS_TILE)/dpp_tile.lef
$(VIEWS_TILE)/dpp_tile.lef: $(VIEWS_TILE_BUILD)/views/dpp_tile.lef $(VIEWS_TILE_BUILD)/6_final.odb flow/views/write_antenna.py
	$(call views_session,$(VIEWS_PYTHON) flow/views/write_antenna.py,dpp_tile_antenna)

$(VIEWS_TILE)/dpp_tile_%.lib: $(VIEWS_TILE_BUILD)/views/dpp_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TILE)/dpp_tile.pins: private VIEWS_SESSION = VIEWS_LEVEL=dpp_tile VIEWS_DATABASE=$(VIEWS_TILE_BUILD)/6_final.odb \
  VIEWS_PINS=$(VIEWS_TILE)/dpp_tile.pins
$(VIEWS_TILE)/dpp_tile.pins: $(VIEWS_TILE_BUILD)/6_final.odb flow/views/write_abstract.tcl flow/views/load.tcl
	$(call views_session,$(VIEWS_OPENROAD) flow/views/write_abstract.tcl,dpp_tile_pins)

# TOP
VIEWS_TOP_FILES = $(addprefix $(VIEWS_TOP)/,dpp_top.gds dpp_top.lef dpp_top.v dpp_top.pins \
  $(foreach corner,$(VIEWS_CORNERS),dpp_top_$(corner).lib dpp_top_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),dpp_top_$(mode).sdc))

$(VIEWS_TOP)/dpp_top.gds: $(VIEWS_TOP_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/dpp_top.v: $(VIEWS_TOP_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# The abstract session writes the pin order file too. The antenna session then takes each tile's
# pins from the tile's annotated LEF, because the top's database holds the tile's bare abstract.
$(VIEWS_WORK)/dpp_top_abstract.lef: private VIEWS_SESSION = VIEWS_LEVEL=dpp_top VIEWS_DATABASE=$(VIEWS_TOP_BUILD)/6_final.odb \
  VIEWS_LEF=$(VIEWS_WORK)/dpp_top_abstract.lef VIEWS_PINS=$(VIEWS_TOP)/dpp_top.pins
$(VIEWS_WORK)/dpp_top_abstract.lef: $(VIEWS_TOP_BUILD)/6_final.odb flow/views/write_abstract.tcl flow/views/load.tcl
	@mkdir -p $(VIEWS_TOP)
	$(call views_session,$(VIEWS_OPENROAD) flow/views/write_abstract.tcl,dpp_top_abstract)

$(VIEWS_TOP)/dpp_top.pins: $(VIEWS_WORK)/dpp_top_abstract.lef
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

$(VIEWS_TOP)/dpp_top.lef: private VIEWS_SESSION = VIEWS_DATABASE=$(VIEWS_TOP_BUILD)/6_final.odb \
  VIEWS_LEF_IN=$(VIEWS_WORK)/dpp_top_abstract.lef VIEWS_MACRO_LEFS=$(VIEWS_TILE)/dpp_tile.lef VIEWS_LEF=$(VIEWS_TOP)/dpp_top.lef
$(VIEWS_TOP)/dpp_top.lef: $(VIEWS_WORK)/dpp_top_abstract.lef $(VIEWS_TILE)/dpp_tile.lef flow/views/write_antenna.py
	$(call views_session,$(VIEWS_PYTHON) flow/views/write_antenna.py,dpp_top_antenna)

# One corner a session, from the views' own netlists and extraction, with the tiles read flat.
define views_top_liberty
$(VIEWS_TOP)/dpp_top_$(1).lib: private VIEWS_SESSION = VIEWS_CORNER=$(1) \
  VIEWS_TILE_NETLIST=$(VIEWS_TILE)/dpp_tile.v VIEWS_TILE_SPEF=$(VIEWS_TILE)/dpp_tile_$(1).spef \
  VIEWS_TOP_NETLIST=$(VIEWS_TOP)/dpp_top.v VIEWS_TOP_SPEF=$(VIEWS_TOP)/dpp_top_$(1).spef VIEWS_LIBERTY=$(VIEWS_TOP)/dpp_top_$(1).lib
$(VIEWS_TOP)/dpp_top_$(1).lib: $(VIEWS_TILE)/dpp_tile.v $(VIEWS_TILE)/dpp_tile_$(1).spef $(VIEWS_TOP)/dpp_top.v \
  $(VIEWS_TOP)/dpp_top_$(1).spef flow/views/write_liberty.tcl flow/views/load.tcl $(wildcard flow/constraints/dpp_top_*.sdc)
	$$(call views_session,$(VIEWS_STA) flow/views/write_liberty.tcl,dpp_top_liberty_$(1))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_top_liberty,$(corner))))

# EXTRACTION
# The sign-off command's own extraction of each corner, which is what is signed off.
define views_extraction
$(VIEWS_TILE)/dpp_tile_$(1).spef: $(VIEWS_TILE_SPEF)/$(VIEWS_EXTRACTION_$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_TOP)/dpp_top_$(1).spef: $(VIEWS_TOP_SPEF)/$(VIEWS_EXTRACTION_$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_extraction,$(corner))))

# CONSTRAINTS
# Each mode's constraints, read on the final database with every corner loaded and written
# resolved.
define views_constraints
$(VIEWS_TILE)/dpp_tile_$(1).sdc: private VIEWS_SESSION = VIEWS_LEVEL=dpp_tile VIEWS_MODE=$(1) \
  VIEWS_DATABASE=$(VIEWS_TILE_BUILD)/6_final.odb VIEWS_SPEF_DIR=$(VIEWS_TILE_SPEF) VIEWS_SDC=$(VIEWS_TILE)/dpp_tile_$(1).sdc
$(VIEWS_TILE)/dpp_tile_$(1).sdc: $(VIEWS_TILE_BUILD)/6_final.odb \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE_SPEF)/$(VIEWS_EXTRACTION_$(corner)).spef) \
  flow/views/write_sdc.tcl flow/views/load.tcl $(wildcard flow/constraints/dpp_tile_*.sdc)
	$$(call views_session,$(VIEWS_OPENROAD) flow/views/write_sdc.tcl,dpp_tile_sdc_$(1))

$(VIEWS_TOP)/dpp_top_$(1).sdc: private VIEWS_SESSION = VIEWS_LEVEL=dpp_top VIEWS_MODE=$(1) \
  VIEWS_DATABASE=$(VIEWS_TOP_BUILD)/6_final.odb VIEWS_SPEF_DIR=$(VIEWS_TOP_SPEF) VIEWS_TILE_LIB_DIR=$(VIEWS_TILE) \
  VIEWS_SDC=$(VIEWS_TOP)/dpp_top_$(1).sdc
$(VIEWS_TOP)/dpp_top_$(1).sdc: $(VIEWS_TOP_BUILD)/6_final.odb \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_SPEF)/$(VIEWS_EXTRACTION_$(corner)).spef $(VIEWS_TILE)/dpp_tile_$(corner).lib) \
  flow/views/write_sdc.tcl flow/views/load.tcl $(wildcard flow/constraints/dpp_top_*.sdc)
	$$(call views_session,$(VIEWS_OPENROAD) flow/views/write_sdc.tcl,dpp_top_sdc_$(1))
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_constraints,$(mode))))

# SOURCES
$(VIEWS_TILE)/sources.txt: $(VIEWS_TILE_FILES) flow/views/write_sources.sh
	flow/views/write_sources.sh dpp_tile $(VIEWS_TILE) $(VIEWS_TILE_BUILD) $(VIEWS_TILE_SPEF) > $@ || { rm -f $@; exit 1; }

$(VIEWS_TOP)/sources.txt: $(VIEWS_TOP_FILES) flow/views/write_sources.sh
	flow/views/write_sources.sh dpp_top $(VIEWS_TOP) $(VIEWS_TOP_BUILD) $(VIEWS_TOP_SPEF) > $@ || { rm -f $@; exit 1; }

# TARGETS
# Every view is written afresh, so that none is left from an older database. Every input is
# checked first, because make would skip a copy whose source is missing but whose target remains.
.PHONY: views views-inputs views-files views-check views-negative
views: views-inputs
	rm -rf $(VIEWS_TILE) $(VIEWS_TOP) $(VIEWS_LOGS) $(VIEWS_WORK) $(VIEWS_OUT)/check $(VIEWS_OUT)/negative
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files || exit 1; \
	echo "views: $(VIEWS_LEVELS) written to $(VIEWS_OUT) in $$(( $$(date +%s) - start )) s"

views-inputs:
	@missing=0; \
	for file in $(VIEWS_INPUTS); do \
	  if [ ! -s $$file ]; then echo "views: input $$file is missing"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "views: FAIL (missing inputs)"; exit 1; fi

views-files: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_OUT)/$(level)/sources.txt)

# CHECK
# Flat timing of each level at each corner, from the views' own netlists and extraction.
VIEWS_CHECK = $(VIEWS_OUT)/check
VIEWS_TILE_PORTS = adc_data[0] adc_data[23] line_tick tag_valid nbr_w_in[0] nbr_e_in[14] line_data[0] line_done \
  nbr_e_out[0] nbr_w_out[14]
VIEWS_TOP_PORTS = adc_data[0] adc_data[47] adc_data[95] rd_ready line_strobe frame_strobe s_axi_awvalid \
  s_axi_wdata[31] s_axi_araddr[11] s_axi_rready rd_data[0] rd_data[31] rd_valid rd_last s_axi_rdata[0] \
  s_axi_bvalid s_axi_awready axi_phase

define views_flat
$(VIEWS_CHECK)/flat/dpp_tile_$(1).txt: private VIEWS_SESSION = VIEWS_LEVEL=dpp_tile VIEWS_CORNER=$(1) \
  VIEWS_TILE_NETLIST=$(VIEWS_TILE)/dpp_tile.v VIEWS_TILE_SPEF=$(VIEWS_TILE)/dpp_tile_$(1).spef \
  VIEWS_PORTS="$(VIEWS_TILE_PORTS)" VIEWS_FLAT_TABLE=$(VIEWS_CHECK)/flat/dpp_tile_$(1).txt
$(VIEWS_CHECK)/flat/dpp_tile_$(1).txt: $(VIEWS_TILE)/dpp_tile.v $(VIEWS_TILE)/dpp_tile_$(1).spef flow/views/flat_ports.tcl flow/views/load.tcl
	$$(call views_session,$(VIEWS_STA) flow/views/flat_ports.tcl,flat_dpp_tile_$(1))

$(VIEWS_CHECK)/flat/dpp_top_$(1).txt: private VIEWS_SESSION = VIEWS_LEVEL=dpp_top VIEWS_CORNER=$(1) \
  VIEWS_TILE_NETLIST=$(VIEWS_TILE)/dpp_tile.v VIEWS_TILE_SPEF=$(VIEWS_TILE)/dpp_tile_$(1).spef \
  VIEWS_TOP_NETLIST=$(VIEWS_TOP)/dpp_top.v VIEWS_TOP_SPEF=$(VIEWS_TOP)/dpp_top_$(1).spef \
  VIEWS_PORTS="$(VIEWS_TOP_PORTS)" VIEWS_FLAT_TABLE=$(VIEWS_CHECK)/flat/dpp_top_$(1).txt
$(VIEWS_CHECK)/flat/dpp_top_$(1).txt: $(VIEWS_TILE)/dpp_tile.v $(VIEWS_TILE)/dpp_tile_$(1).spef $(VIEWS_TOP)/dpp_top.v \
  $(VIEWS_TOP)/dpp_top_$(1).spef flow/views/flat_ports.tcl flow/views/load.tcl
	$$(call views_session,$(VIEWS_STA) flow/views/flat_ports.tcl,flat_dpp_top_$(1))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_flat,$(corner))))

VIEWS_FLAT_TABLES = $(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/flat/$(level)_$(corner).txt))

.PHONY: views-flat
views-flat: $(VIEWS_FLAT_TABLES)

# Both levels are checked even after a failure, so one run shows every miss.
views-check:
	rm -rf $(VIEWS_CHECK)
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-flat || { echo "views check: FAIL (flat timing did not run)"; exit 1; }
	@status=0; \
	for level in $(VIEWS_LEVELS); do \
	  python3 flow/views/check.py --level $$level --views $(VIEWS_OUT)/$$level --flat $(VIEWS_CHECK)/flat \
	    --report $(VIEWS_CHECK)/views_check_$$level.rpt || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "views check: PASS"; else echo "views check: FAIL"; fi; \
	exit $$status

# NEGATIVE RUN
# Copies of each level's views with one pin dropped from the LEF, one hold arc of the slow Liberty
# shifted, and one pin's antenna area removed: the check must fail on each, and on the spoiled item.
views-negative:
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-flat
	@status=0; \
	for level in $(VIEWS_LEVELS); do \
	  flow/views/negative.sh $$level $(VIEWS_OUT)/$$level $(VIEWS_CHECK)/flat $(VIEWS_OUT)/negative/$$level || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "views negative: PASS"; else echo "views negative: FAIL"; fi; \
	exit $$status
