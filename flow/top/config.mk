TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = dpp_top
export DESIGN_NICKNAME = dpp_top
export PLATFORM = ihp-sg13g2

# SOURCES
# The file list is the design description's, so that synthesis and sign-off read the same RTL.
# The tile is a hardened macro here: synthesis keeps it as a black box with its RTL's ports, so the
# top synthesizes before the tile's views exist.
export VERILOG_FILES ?= $(addprefix $(TOP_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(TOP_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/top/synth_blackbox.tcl
export SDC_FILE = $(TOP_ROOT)/flow/constraints/dpp_top_flow.sdc

# SYNTHESIS
# Mapped against the slow corner, where the top is signed off. The area script maps for delay on this kit.
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_HIERARCHICAL = 0
