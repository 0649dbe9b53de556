# One corner a session, as in the sign-off run: the functional constraints, the tree built, clocks
# propagated and OCV analysis, on the sign-off command's extraction of that corner.
set corner $::env(REPORT_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
read_db $::env(REPORT_DATABASE)
set ::clock_tree_built 1
foreach {variable value} [list SIGNOFF_MODE func SIGNOFF_CORNER $cell_corner SIGNOFF_ROLE $corner] {
  set ::$variable $value
  set ::env($variable) $value
}
source flow/constraints/dpp_tile_func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(REPORT_SPEF_DIR)/$cell_corner.spef
set output $::env(REPORT_OUTPUT)_$corner

# The data pin of one y1_4 register.
proc y1_pin {lane bit} {
  foreach pin [get_pins -hierarchical *u_baseline.y1_4*/D] {
    if {[regexp "^g_lane\\\\?\\\[$lane.*y1_4\\\\?\\\[$bit\\\\?\\\]" [get_full_name $pin]]} {
      return $pin
    }
  }
  error "no y1_4\[$bit\] data pin in lane $lane"
}

# SLACK
set property [dict get {slow slack_max fast slack_min} $corner]
set check [dict get {slow setup fast hold} $corner]
set lines {}
foreach lane {0 1} {
  set worst 1e9
  for {set bit 0} {$bit <= 12} {incr bit} {
    set worst [expr {min($worst, [get_property [y1_pin $lane $bit] $property])}]
  }
  lappend lines [format "%s lane %d y1_4 %s %.3f ns" $corner $lane $check $worst]
}
set path_delay [dict get {slow max fast min} $corner]
lappend lines [format "%s tile worst %s %.3f ns" $corner $check [expr {[sta::worst_slack_cmd $path_delay] * 1e9}]]
set channel [open $output.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# PATHS
set endpoint [dict get {slow 12 fast 0} $corner]
report_checks -path_delay $path_delay -to [y1_pin 0 $endpoint] -format full_clock_expanded -fields {slew cap fanout} \
  > $output.path.txt
