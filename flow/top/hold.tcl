source flow/top/load.tcl

# One corner in this session, so that the AXI clock's latency is that corner's own.
set corner $::env(HOLD_CORNER)
set ::clock_tree_built 1
top_load $::env(TOP_BUILD)/5_cts.odb $corner flow/constraints/dpp_top_flow.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set before [sta::worst_slack_cmd min]
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set lines [list [format "hold %-4s  before %.3f ns  after %.3f ns  setup after %.3f ns" $corner \
  [expr {$before * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]]
set report [open $::env(TOP_BUILD)/reports/cts_hold_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_checks -path_delay min -group_path_count 5 -format end >> $::env(TOP_BUILD)/reports/cts_hold_$corner.txt
write_db $::env(TOP_BUILD)/5_cts.odb
