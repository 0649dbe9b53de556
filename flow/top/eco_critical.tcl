source flow/top/load.tcl

# SLOW PATHS FOR THE FAST ROUND
# The fast round repairs hold with only the fast corner loaded, so it cannot see the slow setup
# that a delay cell costs. This session times the database that the fast round starts from on the
# sign-off command's slow extraction of it, and lists the nets of every functional path with less
# setup slack than the largest delay cell adds at slow (0.63 ns on run r16, where one such cell on
# a counter's start net cost 0.10 ns of setup).
set ::clock_tree_built 1
top_load $::env(TOP_BUILD)/$::env(ECO_INPUT) slow flow/constraints/dpp_top_flow.sdc
read_spef $::env(ECO_SPEF)
set_case_analysis 0 [get_ports {scan_en test_mode}]

set limit 0.7
set block [ord::get_db_block]
set nets {}
set endpoints 0
foreach path_end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
  incr endpoints
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] 1
    }
  }
}

set channel [open $::env(ECO_CRITICAL_NETS) w]
puts $channel [join [dict keys $nets] \n]
close $channel
puts [format "slow setup under %.2f ns: %d endpoints, %d nets kept from hold repair" $limit $endpoints [dict size $nets]]
