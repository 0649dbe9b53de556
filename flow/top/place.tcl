source flow/top/load.tcl
top_load $::env(TOP_BUILD)/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# Tiles and memories are fixed by the floorplan. The placer's timing mode is off, because the
# scan chains are still open at this point.
global_placement -density 0.62 -routability_driven -skip_io

# MEMORY PIN REGISTERS
# The registers on a memory's pins go straight below their pins, just outside the halo, because the
# macro's clock-to-output leaves about 1 ns for the wire to the read register. Detailed placement
# then legalizes them into the pin channel.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set moved 0
foreach memory [concat [top_instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] [top_instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]] {
  set below [expr {[[$memory getBBox] yMin] - [[$memory getHalo] yMin] - $row_height}]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach other [$net getITerms] {
      set flop [$other getInst]
      set pin [[$other getMTerm] getName]
      if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
        continue
      }
      if {([$iterm isOutputSignal] && $pin eq "D") || ([$iterm isInputSignal] && $pin eq "Q")} {
        $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $below
        incr moved
      }
    }
  }
}
puts "memory pin registers placed at their pins: $moved"

# SCAN CHAINS
# Chains 0 to 7 pass through the tiles: scan_in[2t+i] feeds tile t's chain i, whose end drives
# scan_out[2t+i]. Tile t is the t-th from the west, as the floorplan placed them in ADC lane order.
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  return $port
}

# An output port is moved from its tie cell onto the chain's last net; the tie goes if unused.
proc drive_port {name net} {
  set port [port_net $name]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && $old ne $net && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}

proc output_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

set tiles [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} \
  [top_instances_of dpp_tile]]
for {set t 0} {$t < 4} {incr t} {
  set tile [lindex $tiles $t]
  for {set i 0} {$i < 2} {incr i} {
    set chain [expr {2 * $t + $i}]
    set input [[port_net "scan_in\[$chain\]"] getNet]
    set tile_input [$tile findITerm "scan_in\[$i\]"]
    if {[$tile_input getNet] ne $input} {
      $tile_input disconnect
      $tile_input connect $input
    }
    drive_port "scan_out\[$chain\]" [output_net [$tile findITerm "scan_out\[$i\]"] "scan_chain_${chain}_end"]
  }
}

# Chains 8 and 9 hold the top's own scan flops, split by height. Each starts and ends at the east
# end: it runs west along the lower half of its area and comes back east along the upper half.
# All scan flops shift on clk in shift mode (the AXI clock gate is held open), so no chain changes
# clock and no lockup latch is needed. The synchronizer flops were never replaced and stay out.
proc centre_y {inst} {
  return [lindex [$inst getLocation] 1]
}
proc centre_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc split_by_height {insts} {
  set sorted [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} $insts]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

set scan_flops [top_instances_of sg13g2_sdf*]
set chain_lengths {}
foreach {chain flops} [list 8 [lindex [split_by_height $scan_flops] 0] 9 [lindex [split_by_height $scan_flops] 1]] {
  lassign [split_by_height $flops] westward eastward
  set order [concat \
    [lsort -command {apply {{a b} {expr {[centre_x $b] - [centre_x $a]}}}} $westward] \
    [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $eastward]]
  set previous [[port_net "scan_in\[$chain\]"] getNet]
  set index 0
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [output_net [$flop findITerm Q] "scan_chain_${chain}_$index"]
    incr index
  }
  drive_port "scan_out\[$chain\]" $previous
  lappend chain_lengths $chain [llength $order]
}
puts "scan chains of the top: $chain_lengths"

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# TIMING REPAIR
# One setup repair with ideal clocks, so that the placed report shows what the logic and the
# floorplan allow. The clock tree stage repairs again with the real tree.
repair_timing -setup -skip_last_gasp -max_passes 20

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
# Every placed cell reaches the grid.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/4_place.odb
write_verilog $::env(TOP_BUILD)/4_place.v
