source flow/tile/load.tcl

# CORNERS
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(TILE_BUILD)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc flow/constraints/dpp_tile_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(TILE_BUILD)/reports
if {![grt::have_routes]} {
  error "the database holds no global route"
}

# DETAILED ROUTE
# The routing guides come with the database from the global route stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $reports/droute_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# ANTENNAS
# A diode added here needs another detailed route, which reruns the router's first passes.
set rounds 0
while {[check_antennas] && $rounds < 2} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route \
    -output_drc $reports/droute_drc.rpt \
    -verbose 1
  incr rounds
}
check_antennas -report_file $reports/droute_antennas.txt

# REPORT
set block [ord::get_db_block]
set violations 0
if {[file exists $reports/droute_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [tile_read_text $reports/droute_drc.rpt]]
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set lines [list "drc violations $violations" "unrouted nets $unrouted"]
set report [open $reports/droute.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
save_image -width 600 $reports/route.png

if {$violations > 0 || $unrouted > 0} {
  write_db $::env(TILE_BUILD)/5_2_route_failed.odb
  error "detailed route left $violations violations and $unrouted unrouted nets"
}
write_db $::env(TILE_BUILD)/5_2_route.odb
