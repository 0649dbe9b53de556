export DESIGN_NAME = dpp_tile
export DESIGN_NICKNAME = dpp_tile
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# SOURCES
# The RTL list is the one in the design description, so that synthesis and sign-off read the same files.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/designs/dpp_tile.json))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/dpp_tile_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# The area script maps for delay on this kit and met the period where the speed script did not.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1

# The kit's list without sg13g2_slgcp_1, which the clock gate wrapper instantiates.
TILE_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# FLOORPLAN
export PLACE_SITE = CoreSite
# The core is sized for 57.5%, the middle of the 57 to 58% window, from the growth measured on
# run r07 (524,897 um2 routed over 463,528 um2 after scan).
export TILE_UTILIZATION = 0.575
export TILE_GROWTH = 1.132
export TILE_MIN_WIDTH = 785.0
export CORE_MARGIN = 10.0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYER_VERTICAL = Metal2
export PIN_LAYER_HORIZONTAL = Metal3

# POWER GRID
export STRAP_PITCH = 75.6
export STRAP_OFFSET = 13.6

# PLACEMENT
# Timed placement keeps its resizer changes, so it runs before the chains are stitched. A density
# of 0.56 spread the logic further south than 0.62 and lowered the placer's congestion estimate
# from 0.46 to 0.42 at the same slack, for 5% more wire.
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SCAN
export SCAN_CHAINS = 2
