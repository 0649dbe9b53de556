source flow/top/load.tcl

# AXI CLOCK
# The tree is built, measured and edited with the AXI registers in clk, through their gate. With both
# corners loaded the timer gives a generated clock's latency wrongly: the AXI registers read 0.03 ns
# from the mean here and came out 1.4 ns late at slow in flat timing, and the tree builder's latency
# balancer found no paths to them. The AXI clock is defined again before timing repair.
set ::top_axi_clock clk
top_load_corners $::env(TOP_BUILD)/4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_BUILD)/reports
set constraints flow/constraints/dpp_top_flow.sdc

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A clock buffer placed at a point, between two nets; detailed placement legalizes it.
proc add_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [dbu $x] [dbu $y]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  return $cell
}

# A net takes its driver's name with _net added: with a net and an instance of one name, the SPEF
# reader takes the net's nodes for the instance's pins.
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# MACRO CLOCK PINS
# The tiles and the memories come off the clock net before the tree is built. The tree builder
# would put them on one macro tree, clocked apart from the registers. The tiles get a balanced
# trunk of their own, and each memory is hung on the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set tiles [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} \
  [top_instances_of dpp_tile]]
set memories [concat [top_instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] [top_instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]]
foreach tile $tiles {
  [$tile findITerm clk] disconnect
}
foreach memory $memories {
  [$memory findITerm A_CLK] disconnect
}

# REGISTER TREE
# Liberty's fanout limit of 8 applies to clock nets too, so leaf clusters hold at most 8 sinks
# and the trunk is buffered every 100 um.
set cells_before [llength [$block getInsts]]
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -repair_clock_nets
set register_tree_loads {}
foreach iterm [$clock_net getITerms] {
  lappend register_tree_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
puts "register tree roots: $register_tree_loads"

# TILE TRUNK
# An H from the east clock pin: a repeated spine along the pin channel to the middle of the row,
# then one branch to each pair of tiles and one leg to each tile's clock pin at the middle of its
# north edge. Both branches and all four legs have the same length.
set tile_top 0
foreach tile $tiles {
  set tile_top [expr {max($tile_top, [microns [[$tile getBBox] yMax]])}]
}
set trunk_y [expr {$tile_top + 40.0}]
proc clock_pin_x {tile} {
  set pin [$tile findITerm clk]
  lassign [$pin getAvgXY] found x y
  return [microns $x]
}
set pin_x [lmap tile $tiles {clock_pin_x $tile}]
set middle [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2.0}]
set west_pair [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set east_pair [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]
set die_width [microns [[$block getDieArea] xMax]]

set spine_steps [expr {int(ceil(($die_width - 20.0 - $middle) / 400.0))}]
set previous $clock_net
for {set step 0} {$step < $spine_steps} {incr step} {
  set x [expr {$die_width - 20.0 - $step * ($die_width - 20.0 - $middle) / $spine_steps}]
  set net [add_net tile_clock_spine_$step]
  add_buffer tile_clock_spine_$step sg13g2_buf_8 $previous $net $x $trunk_y
  set previous $net
}
set root_net [add_net tile_clock_root]
add_buffer tile_clock_root sg13g2_buf_8 $previous $root_net $middle $trunk_y
foreach side {west east} pair [list $west_pair $east_pair] first {0 2} {
  set half_net [add_net tile_clock_${side}_half]
  add_buffer tile_clock_${side}_half sg13g2_buf_8 $root_net $half_net [expr {($middle + $pair) / 2.0}] $trunk_y
  set pair_net [add_net tile_clock_${side}_pair]
  add_buffer tile_clock_${side}_pair sg13g2_buf_8 $half_net $pair_net $pair $trunk_y
  foreach index [list $first [expr {$first + 1}]] {
    set leg_net [add_net tile_clock_leg_$index]
    add_buffer tile_clock_leg_$index sg13g2_buf_8 $pair_net $leg_net [lindex $pin_x $index] [expr {$tile_top + 8.0}]
    [[lindex $tiles $index] findITerm clk] connect $leg_net
  }
}

# LATENCY TARGET
# Each tile's registers sit their own mean latency behind the tile's clock pin. The top's registers
# are brought to the same arrival by a delay chain ahead of the register tree, or the tiles by one
# ahead of the trunk, whichever is early.
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement
set tile_latency [tile_latency_file_read $::env(TOP_TILE_LATENCY)]

proc register_latency {} {
  set values {slow {} fast {}}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    foreach corner {slow fast} {
      dict lappend values $corner [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  set means {}
  foreach corner {slow fast} {
    set list [dict get $values $corner]
    lappend means [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  }
  return $means
}

proc tile_register_latency {tiles tile_latency} {
  set arrivals {}
  foreach tile $tiles {
    lassign [top_clock_arrival [$tile getName]/clk] slow fast
    lappend arrivals [list [expr {$slow + [dict get $tile_latency slow]}] [expr {$fast + [dict get $tile_latency fast]}]]
  }
  return $arrivals
}

proc mean_of {pairs index} {
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair $index]}]
  }
  return [expr {$sum / [llength $pairs]}]
}

lassign [register_latency] register_slow register_fast
set tile_arrivals [tile_register_latency $tiles $tile_latency]
set tile_slow [mean_of $tile_arrivals 0]
puts [format "before balancing: top registers %.3f ns, tile registers %.3f ns at slow" $register_slow $tile_slow]

# GATED BRANCHES
# The tree builder balances each clock gate's branch with delay buffers ahead of the gate, and put
# 29 of them ahead of the AXI clock gate, which left the AXI registers 1.2 ns behind the others.
# A gate whose registers' mean lies more than 0.15 ns from the registers' mean is moved onto the
# ungated net whose arrival puts them nearest to it, within 400 um, and the buffers left without a
# load are removed.

# A net of the ungated tree reaches the clock pin through buffers alone.
proc ungated {net} {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc clock_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr sinks
      }
    }
    # The tiles' trunk is theirs alone.
    if {$driver eq "" || $sinks >= 8 || [string match tile_clock_* [[$driver getInst] getName]] || ![ungated $net]} {
      continue
    }
    set arrival [lindex [top_clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] 0]
    lappend found [list $net [$driver getInst] $arrival]
  }
  return $found
}

# The ungated net within a radius whose driver's arrival, with 50 ps of wire, lies nearest a wanted
# arrival at the slow corner.
proc nearest_clock_net {pin_x pin_y wanted radius} {
  set best ""
  set best_offset 1e9
  foreach candidate [clock_nets] {
    lassign $candidate net driver arrival
    lassign [$driver getLocation] x y
    if {[microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] > $radius} {
      continue
    }
    if {abs($arrival + 0.05 - $wanted) < $best_offset} {
      set best $net
      set best_offset [expr {abs($arrival + 0.05 - $wanted)}]
    }
  }
  return $best
}

# The clock pins of the registers and memories behind a gate's output, through buffers and gates.
proc gated_sinks {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || ($master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "A_CLK"} {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

set moved_gates 0
foreach gate [top_instances_of sg13g2_slgcp_1] {
  set clock_pin [$gate findITerm CLK]
  if {![ungated [$clock_pin getNet]]} {
    continue
  }
  set sinks [gated_sinks $gate]
  if {![llength $sinks]} {
    continue
  }
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex [top_clock_arrival $sink] 0]}]
  }
  set offset [expr {$total / [llength $sinks] - $register_slow}]
  if {abs($offset) <= 0.15} {
    continue
  }
  set gate_arrival [lindex [top_clock_arrival [$gate getName]/CLK] 0]
  set wanted [expr {$gate_arrival - $offset}]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best [nearest_clock_net $pin_x $pin_y $wanted 400.0]
  if {$best eq ""} {
    puts "gate [$gate getName] is [format %.3f $offset] ns off and has no net to move to"
    continue
  }
  puts [format "gate %s: registers %.3f ns off the mean, clock pin moved to %s" [$gate getName] $offset [$best getName]]
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved_gates
  estimate_parasitics -placement
}
puts "gates moved: $moved_gates, buffers removed: [remove_unloaded_buffers]"
estimate_parasitics -placement
lassign [register_latency] register_slow register_fast

# DELAY CHAIN
set tile_arrivals [tile_register_latency $tiles $tile_latency]
set tile_slow [mean_of $tile_arrivals 0]
set delay_cells 0
set chain_x [expr {$die_width - 30.0}]
for {set round 0} {$round < 40} {incr round} {
  set gap [expr {$tile_slow - $register_slow}]
  if {abs($gap) < 0.06} {
    break
  }
  if {$gap > 0} {
    set loads $register_tree_loads
  } else {
    set loads [list tile_clock_spine_0/A]
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $loads] -location [list $chain_x [expr {$trunk_y + 20.0}]] \
    -buffer_name clock_delay_$delay_cells -net_name clock_delay_net_$delay_cells
  # The new buffer is found as the driver of the loads' net, whatever name it was given.
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction == output"]
  set new_input [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  if {$gap > 0} {
    set register_tree_loads [list $new_input]
  }
  incr delay_cells
  estimate_parasitics -placement
  lassign [register_latency] register_slow register_fast
  set tile_arrivals [tile_register_latency $tiles $tile_latency]
  set tile_slow [mean_of $tile_arrivals 0]
}
puts [format "after %d delay cells: top registers %.3f ns, tile registers %.3f ns at slow" \
  $delay_cells $register_slow $tile_slow]

# LATE GATES
# A gate whose registers still lie more than 0.3 ns behind the mean had no earlier net near it.
# It gets a buffer chain of its own from the clock pin: four repeaters along the way, then buffers
# at the gate until its clock arrives early enough. This served the AXI clock gate, whose branch
# holds two levels of gating. Delay cells take the bulk of the delay, and buffers the last 0.8 ns.
proc gate_offset {gate mean} {
  set sinks [gated_sinks $gate]
  if {![llength $sinks]} {
    return 0.0
  }
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex [top_clock_arrival $sink] 0]}]
  }
  return [expr {$total / [llength $sinks] - $mean}]
}

set port_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set late_gates 0
foreach gate [top_instances_of sg13g2_slgcp_1] {
  set clock_pin [$gate findITerm CLK]
  if {![ungated [$clock_pin getNet]]} {
    continue
  }
  set offset [gate_offset $gate $register_slow]
  if {$offset <= 0.3} {
    continue
  }
  set wanted [expr {[lindex [top_clock_arrival [$gate getName]/CLK] 0] - $offset}]
  lassign [$clock_pin getAvgXY] found gate_x gate_y
  $clock_pin disconnect
  set previous $port_net
  for {set step 0} {$step < 4} {incr step} {
    set fraction [expr {($step + 0.5) / 4.0}]
    set net [add_net late_gate_${late_gates}_$step]
    add_buffer late_gate_${late_gates}_$step sg13g2_buf_8 $previous $net \
      [microns [expr {$port_x + $fraction * ($gate_x - $port_x)}]] [microns [expr {$port_y + $fraction * ($gate_y - $port_y)}]]
    set previous $net
  }
  $clock_pin connect $previous
  estimate_parasitics -placement
  set added 0
  while {$added < 40} {
    set arrival [lindex [top_clock_arrival [$gate getName]/CLK] 0]
    if {$arrival >= $wanted - 0.06} {
      break
    }
    # Delay cells while much is missing, so that few cells crowd the gate's surroundings.
    set cell [expr {$wanted - $arrival > 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [microns $gate_x] [microns $gate_y]] -buffer_name late_gate_${late_gates}_delay \
      -net_name late_gate_${late_gates}_delay_net
    incr added
    estimate_parasitics -placement
  }
  puts [format "gate %s: %.3f ns behind, now fed from the clock pin through %d buffers, off by %.3f ns" \
    [$gate getName] $offset [expr {4 + $added}] [gate_offset $gate $register_slow]]
  incr late_gates
}

# MEMORY CLOCKS
# Each memory hangs on the register tree's net whose arrival lies nearest to 0.3 ns before the
# registers' mean, among those within 300 um of its clock pin with room under the fanout limit.
# The early clock gives the macro's read path the time, and takes part of its 0.95 ns write hold.
set memory_advance 0.3

foreach memory $memories {
  set pin [$memory findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best [nearest_clock_net $pin_x $pin_y [expr {$register_slow - $memory_advance}] 300.0]
  if {$best eq ""} {
    error "no clock net near memory [$memory getName]"
  }
  $pin connect $best
  puts "memory [$memory getName] on [$best getName]"
}

# DETAILED PLACEMENT
# Timing repair follows in a session of its own (cts_repair.tcl), with the AXI clock defined: the
# constraints cannot be read again here over the budgets that counted from clk.
set cells_before_hold [llength [$block getInsts]]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORT
# Arrivals in ns at each corner, the AXI registers counted with the top's: the top's registers, the memories, the tiles' clock pins and the
# tiles' registers, whose arrival is the pin's plus the tile's mean latency.
set lines {}
foreach corner {slow fast} index {0 1} {
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend registers [expr {[dict get $corners $corner] * 1e9}]
  }
  set registers [lsort -real $registers]
  set memory_arrivals [lmap memory $memories {lindex [top_clock_arrival [$memory getName]/A_CLK] $index}]
  set pin_arrivals [lmap tile $tiles {lindex [top_clock_arrival [$tile getName]/clk] $index}]
  set tile_arrivals [lmap pin $pin_arrivals {expr {$pin + [dict get $tile_latency $corner]}}]
  lappend lines [format "%-4s top registers min %.3f mean %.3f max %.3f ns (%d)" $corner [lindex $registers 0] \
    [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [lindex $registers end] [llength $registers]]
  lappend lines [format "%-4s memories      %s" $corner [lmap value $memory_arrivals {format %.3f $value}]]
  lappend lines [format "%-4s tile pins     %s" $corner [lmap value $pin_arrivals {format %.3f $value}]]
  lappend lines [format "%-4s tile means    %s" $corner [lmap value $tile_arrivals {format %.3f $value}]]
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend lines [format "setup %-4s  before repair  wns %.3f ns  tns %.3f ns  worst %.3f ns" $corner \
    [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
  lappend lines [format "hold  %-4s  before repair  wns %.3f ns  tns %.3f ns  worst %.3f ns" $corner \
    [expr {min(0, [sta::worst_slack_scene $scene min]) * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
lappend lines [format "clock tree and trunk cells %d, delay cells %d" [expr {$cells_before_hold - $cells_before}] $delay_cells]
lappend lines [format "hold buffers %.0f um2 = %.2f %% of the top's cell area (%.0f um2)" \
  $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
set report [open $reports/cts.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_checks -path_delay max -group_path_count 5 -format end > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $reports/cts_hold.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_db $::env(TOP_BUILD)/5_cts.odb
