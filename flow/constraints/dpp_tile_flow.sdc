set ::tile_clock_period 7.142
source flow/constraints/dpp_tile_clocks.sdc

# The flow leaves scan enable free, so that shift paths are timed at the functional period and
# get hold repair. The sign-off modes fix it by case analysis.
source flow/constraints/dpp_tile_ports.sdc
source flow/constraints/dpp_tile_scan.sdc
