source flow/tile/load.tcl
tile_load 2_1_floorplan.odb

# SCAN FLOPS
# Every flop of the tile is a scan flop, since the reset synchronizer lives in the top. The
# flops are replaced before the power grid is built, because scan_replace crashes after it.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
scan_replace

# REPORT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set lines {}
lappend lines [format "scan flops                %d" $scan_flops]
lappend lines [format "area after scan           %.0f um2" $area]
lappend lines [format "utilization after scan    %.1f %%" [expr {100 * $area / $core_area}]]
puts [join $lines \n]
set report [open $::env(TILE_BUILD)/reports/scan.txt w]
puts $report [join $lines \n]
close $report

write_db $::env(TILE_BUILD)/2_2_scan.odb
