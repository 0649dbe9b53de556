source flow/tile/load.tcl

# CORNERS
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(TILE_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/constraints/dpp_tile_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TILE_BUILD)/reports

# LAYERS
# Metal2 and Metal3 keep most of their tracks for pin access, so the router spreads long wires
# onto Metal4 and Metal5 and detailed routing stays short. TopMetal1 carries the grid only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# Congestion is allowed here so that the overflow is reported, and checked before the database is
# written. The router writes a congestion report only where it leaves overflow.
set congestion_reports [list $reports/grt_congestion.rpt $reports/grt_congestion_repair.rpt]
file delete {*}$congestion_reports
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing

# TIMING REPAIR
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.txt
estimate_parasitics -global_routing

# REPORT
set lines {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend lines [format "setup %-4s  wns %.3f ns  tns %.3f ns  worst %.3f ns" $corner \
    [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
  lappend lines [format "hold  %-4s  wns %.3f ns  tns %.3f ns  worst %.3f ns" $corner \
    [expr {min(0, [sta::worst_slack_scene $scene min]) * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
set cell_area 0.0
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
lappend lines [format "antenna diodes %d" $diodes]
lappend lines [format "cells %d, cell area %.0f um2" [llength [$block getInsts]] $cell_area]
set report [open $reports/grt.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_checks -path_delay max -group_path_count 5 -format end > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
save_image -width 600 $reports/grt.png

foreach path $congestion_reports {
  if {[file exists $path] && [file size $path] > 0} {
    write_db $::env(TILE_BUILD)/5_1_grt_congested.odb
    error "global route left overflow, see $path"
  }
}
write_db $::env(TILE_BUILD)/5_1_grt.odb
