source flow/top/load.tcl
top_load_corners $::env(TOP_BUILD)/5_cts.odb
estimate_parasitics -placement

# SETUP REPAIR
# The port budgets count from the mean clock arrival, which exists only once the tree is built.
# Hold is repaired afterwards in sessions of one corner each: with both loaded, the AXI clock's
# latency at the fast corner is the slow one, and the repair chased 2 ns hold misses that do not
# exist, with 5 delay cells of 0.64 ns on paths that then missed setup by 1.8 ns.
repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set lines {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend lines [format "setup %-4s  wns %.3f ns  tns %.3f ns" $corner \
    [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
}
set report [open $::env(TOP_BUILD)/reports/cts_repair.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_checks -path_delay max -group_path_count 5 -format end >> $::env(TOP_BUILD)/reports/cts_repair.txt
write_db $::env(TOP_BUILD)/5_cts.odb
