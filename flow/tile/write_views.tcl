source flow/tile/load.tcl

# One corner in this session. The clock port's driver is left out, because write_timing_model
# would count it into every arc. The flow's constraints leave scan enable free, so the views
# also carry the scan arcs that the top needs in its test modes.
set corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $::env(VIEW_CORNER)]
set ::tile_views_without_clock_driver 1
set ::clock_tree_built 1
tile_load 6_final.odb $corner flow/constraints/dpp_tile_flow.sdc
read_spef $::env(TILE_BUILD)/signoff_rc/parasitics/$corner.spef

set views $::env(TILE_BUILD)/views
write_timing_model -library_name dpp_tile_$::env(VIEW_CORNER) -cell_name dpp_tile \
  $views/dpp_tile_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dpp_tile.lef
}
