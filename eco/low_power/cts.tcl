source flow/tile/load.tcl

# CORNERS
# Setup and hold are repaired at both corners in one session.
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(TILE_BUILD)/3_place.odb
set constraints flow/constraints/dpp_tile_flow.sdc
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# CLOCK TREE
# Liberty's fanout limit of 8 applies to clock nets too, so leaf clusters hold at most 8 sinks
# and the trunk is buffered every 100 um.
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -repair_clock_nets
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]

estimate_parasitics -placement
detailed_placement

# PORT BUDGETS
# The port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement

# EXCHANGE REGISTERS
# The neighbour exchange registers, found from the ports, must sit at the tile's edges and within
# 50 ps of each other in latency. The tree builder leaves a few on their own branches, so each
# register that lies more than 15 ps from the group's median is moved onto the leaf net of another
# exchange register on its side whose latency is nearest the median and which has room under the
# fanout limit of 8.
proc exchange_registers {} {
  set found {}
  set cells [concat \
    [get_fanin -to [get_ports {nbr_w_out* nbr_e_out*}] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports {nbr_w_in* nbr_e_in*}] -endpoints_only -only_cells]]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      dict set found $inst [get_full_name $cell]
    }
  }
  return $found
}

proc exchange_latencies {corner} {
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set latencies [get_full_name $pin] [dict get $corners $corner]
  }
  set found {}
  dict for {inst name} [exchange_registers] {
    dict set found $inst [dict get $latencies $name/CLK]
  }
  return $found
}

proc sink_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

set latencies [exchange_latencies slow]
set sorted [lsort -real [dict values $latencies]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
set half_width [expr {[[$block getDieArea] dx] / 2}]
set moved 0
dict for {inst latency} $latencies {
  if {abs($latency - $median) <= 15e-12} {
    continue
  }
  set side [expr {[lindex [$inst getLocation] 0] < $half_width}]
  set best ""
  set best_offset 1.0
  dict for {other other_latency} $latencies {
    set net [[$other findITerm CLK] getNet]
    if {[expr {[lindex [$other getLocation] 0] < $half_width}] != $side
        || abs($other_latency - $median) > 15e-12 || [sink_count $net] >= 8} {
      continue
    }
    if {abs($other_latency - $median) < $best_offset} {
      set best $net
      set best_offset [expr {abs($other_latency - $median)}]
    }
  }
  if {$best eq ""} {
    puts "exchange register [$inst getName] at [format %.3f [expr {$latency * 1e9}]] ns has no leaf to move to"
    continue
  }
  set pin [$inst findITerm CLK]
  puts "exchange register [$inst getName]: [[$pin getNet] getName] -> [$best getName]"
  $pin disconnect
  $pin connect $best
  incr moved
}
puts "exchange registers moved: $moved"
read_sdc $constraints
estimate_parasitics -placement

# CLOCK BUFFER SIZING
# The registers may see the clock up to 2.04 ns at the slow corner and 1.00 ns at the fast one.
# Beside the top's tree of release 1.0.1, which reaches the tile's clock pin after about 2.0 ns and
# its own earliest register at 3.36 ns at the slow corner, that keeps the block's flat skew under
# its 0.7 ns target (run record r33). The exchange registers keep their leaves. The area given up is capped so that
# the routed tile stays at 57.15% or more, inside its 57 to 58% utilization window.
source eco/low_power/clock_sizing.tcl
set latest_slow 2.04e-9
set latest_fast 1.00e-9
set max_slew 0.4
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set exchange_pins {}
dict for {inst name} [exchange_registers] {
  lappend exchange_pins $name/CLK
}

set latencies [dict values [dict map {pin corners} [dict get [::clock_arrival::latencies] clk] {dict get $corners slow}]]
puts [format "clock sizing: latest register at %.3f ns at the slow corner before sizing" \
  [expr {[tcl::mathfunc::max {*}$latencies] * 1e9}]]

set delay_removed [remove_delay_buffers 1.60e-9]
sta::worst_slack_cmd max
set latencies [dict values [dict map {pin corners} [dict get [::clock_arrival::latencies] clk] {dict get $corners slow}]]
puts [format "clock sizing: %d delay buffers removed, latest register at %.3f ns" $delay_removed \
  [expr {[tcl::mathfunc::max {*}$latencies] * 1e9}]]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set area_budget [expr {max(0.0, $cell_area - 0.5715 * $core_area)}]
puts [format "clock sizing: cell area %.0f um2, core %.0f um2, %.0f um2 may be given up" $cell_area $core_area $area_budget]

lassign [size_clock_buffers ungated $latest_slow $latest_fast $max_slew $exchange_pins $sizes $area_budget] \
  ungated_resized ungated_removed
lassign [size_clock_buffers gated $latest_slow $latest_fast $max_slew $exchange_pins $sizes \
  [expr {$area_budget - $ungated_removed}]] gated_resized gated_removed
set sizing_line [format "clock tree: %d delay buffers removed, %d ungated and %d gated buffers resized, %.0f um2 given up of %.0f" \
  $delay_removed $ungated_resized $gated_resized [expr {$ungated_removed + $gated_removed}] $area_budget]
puts $sizing_line

# The mean arrival moved, so the port budgets are measured again.
read_sdc $constraints
estimate_parasitics -placement

# TIMING REPAIR
# The settings enter the lanes' setting gates through a 73-bit comparator, against the gates' own
# clock pins, which sit early in the tree. The top's setting registers reach the tile's pins about
# 2.1 ns after the tile's mean clock arrival, not the budget's 1.5 ns, and the block's flat timing of
# that path missed setup by 0.028 ns at the slow corner (run record r34). The setup repair therefore
# takes the settings at 2.4 ns, and the budget is read again after it.
set hold_margin 0.05
set_input_delay {*}[at_mean_arrival clk] -max 2.4 [get_ports cfg_*]
repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose
read_sdc $constraints
estimate_parasitics -placement
set cells_before_hold [llength [$block getInsts]]
# The top delivers adc_data on its own clock, and the sized tree clocks adc_0 later than release
# 1.0.1's did, which the port budget's minimum of 0 ns from the tile's mean arrival does not see:
# the block's flat hold missed by 0.025 ns at the fast corner (run record r34). The hold repair
# therefore takes the samples 0.08 ns before the mean arrival, and the budget is read again after it.
# A margin of 0.10 ns on every path instead slowed the settings' inputs into the clock gates' enables
# and failed the top's setup.
set_input_delay {*}[at_mean_arrival clk] -min -0.08 [get_ports adc_data*]
repair_timing -hold -hold_margin $hold_margin -verbose
read_sdc $constraints
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORT
set reports $::env(TILE_BUILD)/reports
set lines {}

# Latency is the mean of early and late arrival at each register's clock pin.
set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict set latencies [get_full_name $pin] $corners
}
foreach corner {slow fast} {
  set values {}
  dict for {pin corners} $latencies {
    lappend values [dict get $corners $corner]
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines [format "latency %-4s  min %.3f  mean %.3f  max %.3f ns  spread %.3f ns  (%d registers)" \
    $corner [expr {[lindex $values 0] * 1e9}] [expr {$mean * 1e9}] [expr {[lindex $values end] * 1e9}] \
    [expr {([lindex $values end] - [lindex $values 0]) * 1e9}] [llength $values]]
}

set die [$block getDieArea]
foreach corner {slow fast} {
  set latencies [exchange_latencies $corner]
  set values [lsort -real [dict values $latencies]]
  set edge_distance 0.0
  foreach inst [dict keys $latencies] {
    set box [$inst getBBox]
    set distance [expr {min([$box xMin] - [$die xMin], [$die xMax] - [$box xMax]) / double($dbu)}]
    set edge_distance [expr {max($edge_distance, $distance)}]
  }
  lappend lines [format "exchange %-4s min %.3f  max %.3f ns  spread %.3f ns  (%d registers, at most %.1f um from an edge)" \
    $corner [expr {[lindex $values 0] * 1e9}] [expr {[lindex $values end] * 1e9}] \
    [expr {([lindex $values end] - [lindex $values 0]) * 1e9}] [llength $values] $edge_distance]
}

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend lines [format "setup %-4s  wns %.3f ns  tns %.3f ns" $corner \
    [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
  lappend lines [format "hold  %-4s  wns %.3f ns  tns %.3f ns" $corner \
    [expr {min(0, [sta::worst_slack_scene $scene min]) * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  lappend lines [format "worst %-4s  setup %.3f ns  hold %.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}

# Hold buffers are the cells that the hold repair added.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
lappend lines [format "clock tree cells  %d" $tree_cells]
lappend lines $sizing_line
lappend lines [format "hold buffers      %d (cells added by hold repair %d), %.0f um2 = %.2f %% of cell area" \
  $hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}] $hold_area [expr {100 * $hold_area / $cell_area}]]
lappend lines [format "cells %d, cell area %.0f um2" [llength [$block getInsts]] $cell_area]

set report [open $reports/cts.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_checks -path_delay max -group_path_count 5 -format end > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_db $::env(TILE_BUILD)/4_cts.odb
