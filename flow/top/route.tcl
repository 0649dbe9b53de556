source flow/top/load.tcl
top_load_corners $::env(TOP_BUILD)/5_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_BUILD)/reports

# TILE ANTENNA DIODES
# The tile's abstract carries no antenna areas, so a top net that ends on a tile input, or that
# a tile output drives into a top gate, can break the antenna rule in the GDS while the router's
# check passes. Each gets a diode: beside the tile's input pin, or beside the top gate. Nets to
# the south ports and across the tile channels are a few microns long and get none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master tile_antenna_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
foreach tile [top_instances_of dpp_tile] {
  set box [$tile getBBox]
  foreach pin [$tile getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {$y < [$box yMax] - round(2.0 * $dbu)} {
      continue
    }
    if {[$pin isInputSignal]} {
      add_diode $net $x [expr {[$box yMax] + round(2.0 * $dbu)}]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found load_x load_y
          add_diode $net $load_x $load_y
        }
      }
    }
  }
}
puts "tile antenna diodes: $diodes"

# PORT TIES
# An output port that the RTL ties to a constant is driven by a tie cell, which the placer may
# leave far from the port; the wire's slew then breaks the limit. The cell moves beside its port.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$port getFirstPinLocation] found x y
      set die [$block getDieArea]
      [$iterm getInst] setLocation [expr {min($x, [$die xMax] - round(10.0 * $dbu))}] $y
    }
  }
}
detailed_placement
global_connect

# LAYERS
top_routing_layers

# GLOBAL ROUTE
set congestion_reports [list $reports/grt_congestion.rpt $reports/grt_congestion_repair.rpt]
file delete {*}$congestion_reports
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing

# TIMING REPAIR
# Setup only: hold was repaired after the tree one corner at a time, because with both corners
# loaded the AXI clock's latency at the fast corner is the slow one.
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
# A jumper from the antenna repair drops the global routes, and they are then routed again.
if {![grt::have_routes]} {
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/grt_congestion_repair.rpt
}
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
set all_diodes [llength [top_instances_of sg13g2_antennanp]]
lappend lines "antenna diodes $all_diodes ($diodes beside tile pins)"
set report [open $reports/grt.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_checks -path_delay max -group_path_count 5 -format end > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $reports/grt_hold.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/grt_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt

foreach path $congestion_reports {
  if {[file exists $path] && [file size $path] > 0} {
    write_db $::env(TOP_BUILD)/5_1_grt_congested.odb
    error "global route left overflow, see $path"
  }
}
write_db $::env(TOP_BUILD)/5_1_grt.odb
