source flow/top/load.tcl

# SLOW PATHS FOR THE FAST ROUND
# The fast round repairs hold with only the fast corner loaded, so it cannot see the slow setup
# that a delay cell costs. This session times the database that the fast round starts from on the
# sign-off command's slow extraction of it, and lists every net driven by a pin whose functional
# setup slack is less than the largest delay cell adds at slow (0.63 ns on run r16, where one such
# cell on a counter's output cost 0.10 ns of setup).
set ::clock_tree_built 1
top_load $::env(TOP_BUILD)/$::env(ECO_INPUT) slow flow/constraints/dpp_top_flow.sdc
read_spef $::env(ECO_SPEF)
set_case_analysis 0 [get_ports {scan_en test_mode}]

set limit 0.7
set nets {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= $limit} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set nets [$net getName] 1
  }
}

set channel [open $::env(ECO_CRITICAL_NETS) w]
puts $channel [join [dict keys $nets] \n]
close $channel
puts [format "slow setup under %.2f ns: %d nets kept from hold repair" $limit [dict size $nets]]
