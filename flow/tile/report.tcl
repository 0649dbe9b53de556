source flow/tile/load.tcl
tile_load 3_place.odb slow_1p08V_125C flow/constraints/dpp_tile_func.sdc
estimate_parasitics -placement

set reports $::env(TILE_BUILD)/reports

# CONSTRAINT CHECKS
# An endpoint without a constraint, or a clock or loop problem, stops the flow here.
report_checks -unconstrained -path_delay max -group_path_count 5 > $reports/place_unconstrained.txt
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/place_check_setup.txt
set problems [string trim [tile_read_text $reports/place_check_setup.txt]]

# TIMING AT THE SLOW CORNER
report_wns > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_worst_slack -max > $reports/place_worst_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_worst_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/place_worst_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area_report [open $reports/place_area.txt w]
puts $area_report [format "placed cells              %d" $cells]
puts $area_report [format "cell area                 %.0f um2" $cell_area]
puts $area_report [format "core area                 %.0f um2" $core_area]
puts $area_report [format "utilization               %.1f %%" [expr {100 * $cell_area / $core_area}]]
close $area_report

# SUPPLY
# check_power_grid follows the grid's shapes only, so each cell's supply pins are checked too.
set supply_failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "supply $net: $message"
    incr supply_failures
  }
}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
      incr supply_failures
    }
  }
}

# PICTURE
save_image -width 1600 $reports/place.png

puts [tile_read_text $reports/place_wns.txt]
puts [tile_read_text $reports/place_tns.txt]
puts [tile_read_text $reports/place_area.txt]
puts [tile_read_text $reports/place_worst_endpoints.txt]
if {$problems ne ""} {
  puts $problems
  error "check_setup reports problems"
}
if {$supply_failures > 0} {
  error "unconnected supply"
}
