source flow/tile/load.tcl

# CORNERS
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc flow/constraints/dpp_tile_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TILE_BUILD)/reports
file mkdir $reports
set lines {}

proc note {args} {
  foreach line $args {
    lappend ::lines $line
    puts $line
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# INCREMENTAL ROUTING
# Opened before the edit, so that the global router sees every new and changed net. The fillers
# make room for the new cells.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# NETLIST EDIT
# The rounded baseline is (B + 128) >>> 8 = B[19:8] + B[7], so the new y1 is the old one less
# B[7]. The existing subtractor stays, and a borrow chain behind it takes B[7] (baseline_3[7])
# off its result ahead of the y1_4 registers.
set xor_master [[ord::get_db] findMaster sg13g2_xor2_1]
set nor_master [[ord::get_db] findMaster sg13g2_nor2b_1]
set new_insts {}
set touched_nets {}

foreach lane {0 1} {
  set prefix [format {g_lane\[%d\].u_lane.u_baseline} $lane]
  set borrow_flop [find_inst "$prefix.baseline_3\\\[7\\\]\$_DFF_P_"]
  set borrow [pin_net $borrow_flop Q]
  lappend touched_nets $borrow

  for {set bit 0} {$bit <= 12} {incr bit} {
    set flop [find_inst "$prefix.y1_4\\\[$bit\\\]\$_DFF_P_"]
    set old [pin_net $flop D]
    lappend touched_nets $old
    lassign [$flop getLocation] x y

    set sum_net [odb::dbNet_create $block "eco_round_lane${lane}_y1_$bit"]
    set sum [odb::dbInst_create $block $xor_master "eco_round_lane${lane}_xor_$bit"]
    [$sum findITerm A] connect $old
    [$sum findITerm B] connect $borrow
    [$sum findITerm X] connect $sum_net
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $sum_net
    $sum setLocation $x $y
    $sum setPlacementStatus PLACED
    lappend new_insts $sum
    lappend touched_nets $sum_net

    if {$bit < 12} {
      set next [odb::dbNet_create $block "eco_round_lane${lane}_borrow_[expr {$bit + 1}]"]
      set chain [odb::dbInst_create $block $nor_master "eco_round_lane${lane}_nor_[expr {$bit + 1}]"]
      [$chain findITerm A] connect $old
      [$chain findITerm B_N] connect $borrow
      [$chain findITerm Y] connect $next
      $chain setLocation $x $y
      $chain setPlacementStatus PLACED
      lappend new_insts $chain
      lappend touched_nets $next
      set borrow $next
    }
  }
}
note "cells added: [llength $new_insts]" "nets touched: [llength $touched_nets]"

# PLACEMENT
# Every start cell is locked, and only the new cells are legalized, into the free sites nearest
# their registers. Fill goes back in the final stage.
set start_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
global_connect

foreach inst $new_insts {
  lassign [$inst getLocation] x y
  note [format "%-28s %-15s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ROUTING
# Only the touched nets lose their wires, and the router keeps every other net's wiring where it can.
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/eco_antennas.txt

# REPORT
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [tile_read_text $reports/eco_drc.rpt]]
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
note "drc violations $violations" "unrouted nets $unrouted"

if {$violations > 0 || $unrouted > 0} {
  write_db $::env(TILE_BUILD)/5_2_route_failed.odb
  error "the ECO's detailed route left $violations violations and $unrouted unrouted nets"
}

write_db $::env(TILE_BUILD)/5_2_route.odb

set report [open $reports/eco.txt w]
puts $report [join $lines \n]
close $report
