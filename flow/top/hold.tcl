source flow/top/load.tcl

# One corner in this session, so that the AXI clock's latency is that corner's own. After global
# route the repair reads the routes' parasitics and routes its buffers incrementally.
set corner $::env(HOLD_CORNER)
set database $::env(TOP_BUILD)/$::env(HOLD_DATABASE)
set ::clock_tree_built 1
top_load $database $corner flow/constraints/dpp_top_flow.sdc
set routed [grt::have_routes]
if {$routed} {
  top_routing_layers
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set before [sta::worst_slack_cmd min]
if {$routed} {
  global_route -start_incremental
}
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
if {$routed} {
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(TOP_BUILD)/reports/hold_congestion.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
check_placement -verbose
global_connect

set stage [file rootname [file tail $database]]
set lines [list [format "%s hold %-4s  before %.3f ns  after %.3f ns  setup after %.3f ns" $stage $corner \
  [expr {$before * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]]
set report [open $::env(TOP_BUILD)/reports/${stage}_hold_$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_checks -path_delay min -group_path_count 5 -format end >> $::env(TOP_BUILD)/reports/${stage}_hold_$corner.txt
if {[file exists $::env(TOP_BUILD)/reports/hold_congestion.rpt] && [file size $::env(TOP_BUILD)/reports/hold_congestion.rpt] > 0} {
  error "the hold buffers' routes left overflow"
}
write_db $database
