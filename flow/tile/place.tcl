source flow/tile/load.tcl
tile_load 2_3_pdn.odb

# GLOBAL PLACEMENT
# The pins are already fixed by the floorplan.
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# SCAN CHAINS
# Stitched by location, so each chain follows the placed flops.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_plan
execute_dft_plan

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement

# buffer_ports leaves an input alone when its only loads are buffers, which would leave the
# feedthrough's whole crossing wire on the top's driver. Such an input gets a buffer at its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inserted 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getSigType] ne "SIGNAL"} {
    continue
  }
  set far 0
  set only_buffers 1
  lassign [$port getFirstPinLocation] found pin_x pin_y
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set only_buffers 0
    }
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > 100 * [$block getDbUnitsPerMicron]} {
      set far 1
    }
  }
  if {$only_buffers && $far} {
    set x [expr {max([$core xMin], min([$core xMax], $pin_x)) / double([$block getDbUnitsPerMicron])}]
    set y [expr {max([$core yMin], min([$core yMax] - 4000, $pin_y)) / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer_$inserted -net_name port_buffer_net_$inserted
    incr inserted
  }
}
puts "input buffers added at far pins: $inserted"

buffer_ports
repair_design

# SETUP REPAIR
# The fanout trees that repair_design builds from the smallest buffer cost up to 3 ns on the
# slot decode, so setup is repaired once here to give placement-stage figures that mean something.
repair_timing -setup -skip_last_gasp -verbose

# repair_timing can string dozens of rebuffer cells on one side path and then fail on it. Every
# rebuffer cell whose only driver is another rebuffer cell goes, and the repair runs again without
# buffering. remove_buffers with an empty list would strip every buffer, so it is never called so.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set loads 0
    set driven_by_rebuffer 0
    foreach pin [[$input getNet] getITerms] {
      if {[$pin isOutputSignal] && [string match rebuffer* [[$pin getInst] getName]]} {
        set driven_by_rebuffer 1
      } elseif {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$driven_by_rebuffer && $loads == 1} {
      lappend chained [$inst getName]
    }
  }
}
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  repair_timing -setup -skip_last_gasp -skip_buffering -verbose
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(TILE_BUILD)/3_place.odb
