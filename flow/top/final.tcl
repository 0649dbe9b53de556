source flow/top/load.tcl
# The detailed route's database, or an ECO round's.
set input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_2_route.odb"}]
top_load_corners $::env(TOP_BUILD)/$input

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_BUILD)/reports

# FILL
# Fill cells only: the kit's decap cells break Metal1 rules beside routed cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# OUTPUTS
# Written before extraction, which drops the router's minimum-area patches from the wires.
write_db $::env(TOP_BUILD)/6_final.odb
file mkdir $::env(TOP_BUILD)/gds
write_def $::env(TOP_BUILD)/gds/6_final.def
write_verilog $::env(TOP_BUILD)/6_final.v

# EXTRACTION
# The flow's own extraction rules, for the stage report and flat timing; the sign-off command
# extracts again with its own corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/6_final.spef
read_spef $::env(TOP_BUILD)/6_final.spef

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
set report [open $reports/final.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_checks -path_delay max -group_path_count 5 -format end > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $reports/final_hold.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/final_worst_path.txt

