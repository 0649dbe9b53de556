source flow/tile/load.tcl

# CORNERS
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(TILE_BUILD)/5_2_route.odb
set ::clock_tree_built 1
read_sdc flow/constraints/dpp_tile_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TILE_BUILD)/reports

# DANGLING TIES
# The scan outputs are tied low in the RTL, and the chains take the ports over, which leaves each
# tie cell driving a net of its own that has no load.
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        break
      }
    }
  }
}
puts "dangling tie cells removed: $removed"

# FILL
# Fill cells only: the kit's decap cells break Metal1 rules beside routed cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# OUTPUTS
# Written before extraction, which drops the router's minimum-area patches from the wires.
write_db $::env(TILE_BUILD)/6_final.odb
file mkdir $::env(TILE_BUILD)/gds
write_def $::env(TILE_BUILD)/gds/6_final.def
write_verilog $::env(TILE_BUILD)/6_final.v

# EXTRACTION
# The flow's own extraction rules, for the stage report and the views; the sign-off command
# extracts again with its own corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TILE_BUILD)/6_final.spef
read_spef $::env(TILE_BUILD)/6_final.spef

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
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_fill_* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend lines [format "cell area %.0f um2 in a core of %.0f um2: %.1f %%, fill %.0f um2" \
  $cell_area $core_area [expr {100 * $cell_area / $core_area}] $fill_area]

# The mean register latency from the clock pin, for the top's tree, which balances its own
# registers to the tiles' registers.
set latencies [dict get [::clock_arrival::latencies] clk]
set means {}
foreach corner {slow fast} {
  set values {}
  dict for {pin corners} $latencies {
    lappend values [dict get $corners $corner]
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]
  lappend means $corner [format %.4f $mean]
  lappend lines [format "latency %-4s  min %.3f  mean %.3f  max %.3f ns  (%d registers)" $corner \
    [expr {[lindex $values 0] * 1e9}] $mean [expr {[lindex $values end] * 1e9}] [llength $values]]
}
file mkdir $::env(TILE_BUILD)/views
set latency_file [open $::env(TILE_BUILD)/views/dpp_tile_latency.txt w]
puts $latency_file $means
close $latency_file

set report [open $reports/final.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_checks -path_delay max -group_path_count 5 -format end > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $reports/final_hold.txt
report_checks -path_delay max -fields {slew cap fanout} > $reports/final_worst_path.txt
save_image -width 800 $reports/final.png

