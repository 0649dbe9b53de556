source flow/top/load.tcl

# ECO ROUND ON THE ROUTED TOP
# One corner in this session, timed on the sign-off command's extraction of the routed database at
# that corner (its parasitics check, run on the database just before). The flow's own extraction
# read setup 0.5 ns better than the sign-off's on the worst path of run r10, and the global routes
# 1.2 ns better. Changed nets are timed on their incremental global routes until the next round.
#
#   slow: the clock gates' branches and the memories' clock pins are brought to their arrivals,
#         the clock nets with soft edges are driven harder, then setup and hold are repaired.
#   fast: hold is repaired.
#
# Cells that the round does not touch are locked while the new and resized ones are legalized, and
# only nets whose pins changed or moved lose their wires before the router runs again.
set corner $::env(ECO_CORNER)
set ::clock_tree_built 1
top_load $::env(TOP_BUILD)/$::env(ECO_INPUT) $corner flow/constraints/dpp_top_flow.sdc
read_spef $::env(ECO_SPEF)

# Shift mode times the AXI inputs against the mean arrival of clk, where the functional mode takes
# the AXI clock's: hold is repaired against both (run r11 missed shift hold by 0.03 ns at
# s_axi_wdata).
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 -add_delay $axi_inputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_BUILD)/reports
set tag eco_$corner
set lines {}
proc note {args} {
  foreach text $args {
    lappend ::lines $text
    puts $text
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The clock arrival at a pin in ns, the mean of its early and late rising arrival, in any clock.
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  # Arrivals are kept from the last search, so an edit of the tree is timed first.
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict size $found]} {
    error "no clock arrives at $pin_name"
  }
  set clock [expr {[dict exists $found clk] ? "clk" : [lindex [dict keys $found] 0]}]
  return [expr {[dict get $found $clock default] * 1e9}]
}

proc slack_line {label} {
  return [format "%-24s setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $label \
    [expr {min(0, [sta::worst_slack_cmd max]) * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {min(0, [sta::worst_slack_cmd min]) * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
}

# A net's pins with their cells' places, to find the nets that a round changed.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

note [slack_line "$corner before the round"]
set signatures {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

remove_fillers
top_routing_layers
global_route -start_incremental

if {$corner eq "slow"} {
  # TARGET
  # The tiles' registers sit the tile's mean latency behind each tile's clock pin, and the top's
  # registers, gated or not, are brought near that arrival; the memories hang 0.3 ns ahead of it.
  set tile_latency [dict get [tile_latency_file_read $::env(TOP_TILE_LATENCY)] slow]
  set tile_arrivals {}
  foreach tile [top_instances_of dpp_tile] {
    lappend tile_arrivals [expr {[arrival [$tile getName]/clk] + $tile_latency}]
  }
  set target [expr {[tcl::mathop::+ {*}$tile_arrivals] / [llength $tile_arrivals]}]
  note [format "target arrival %.3f ns (the tiles' registers)" $target]

  # GATED BRANCHES
  # The clock pins behind a gate's output, through buffers and gates.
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
  # A net of the ungated tree reaches the clock pin through buffers alone.
  proc ungated_net {net} {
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
  proc sinks_mean {pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
  }
  # A gate whose registers' mean lies more than 0.1 ns ahead of the target gets buffers at its
  # clock pin until it lies within 0.05 ns. Gates behind another gate follow their first gate.
  set delayed_gates 0
  set gate_buffers 0
  foreach gate [top_instances_of sg13g2_slgcp_1] {
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [[$gate findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    set behind_gate 0
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        set behind_gate 1
      }
    }
    if {$behind_gate} {
      continue
    }
    set sinks [lsearch -all -inline -not [gated_sinks $gate] */A_CLK]
    if {![llength $sinks]} {
      continue
    }
    set offset [expr {[sinks_mean $sinks] - $target}]
    if {$offset >= -0.1} {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set added 0
    while {$offset < -0.05 && $added < 8} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [microns $x] [microns $y]] -buffer_name eco_gate_${delayed_gates}_$added \
        -net_name eco_gate_${delayed_gates}_${added}_net
      [[$gate findITerm CLK] getNet] setSigType CLOCK
      incr added
      set offset [expr {[sinks_mean $sinks] - $target}]
    }
    note [format "gate %s: %d sinks, %d buffers, now %.3f ns from the target" [$gate getName] \
      [llength $sinks] $added $offset]
    incr delayed_gates
    incr gate_buffers $added
  }
  note "gates delayed $delayed_gates with $gate_buffers buffers"

  # EARLY REGISTERS
  # The registers on a net of the ungated tree, whose mean lies more than 0.25 ns ahead of the
  # target, get buffers ahead of them, at the net's driver, until they lie within 0.15 ns; the
  # net's buffers, gates and memories keep their arrival. Run r11 left a register beside a memory
  # 0.51 ns ahead, and the block's skew at 0.78 ns. Run r12 looked at leaf nets alone and missed it:
  # it hangs on a net of the tree's third level, among leaf buffers.
  set delayed_groups 0
  set group_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set sink_iterm ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock] && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        set sink_iterm $iterm
      }
    }
    if {$driver eq "" || ![llength $sinks] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
        || ![ungated_net $net]} {
      continue
    }
    set offset [expr {[sinks_mean $sinks] - $target}]
    if {$offset >= -0.25} {
      continue
    }
    lassign [$driver getLocation] x y
    set added 0
    while {$offset < -0.15 && $added < 10} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap sink $sinks {get_pins $sink}] \
        -location [list [microns $x] [microns $y]] -buffer_name eco_leaf_${delayed_groups}_$added \
        -net_name eco_leaf_${delayed_groups}_${added}_net
      [$sink_iterm getNet] setSigType CLOCK
      incr added
      set offset [expr {[sinks_mean $sinks] - $target}]
    }
    note [format "net %s: %d registers, %d buffers, now %.3f ns from the target" [$net getName] [llength $sinks] \
      $added $offset]
    incr delayed_groups
    incr group_buffers $added
  }
  note "register groups delayed $delayed_groups with $group_buffers buffers"

  # MEMORIES
  set memory_advance 0.3
  set memory_index 0
  foreach memory [concat [top_instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] [top_instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]] {
    set pin [$memory findITerm A_CLK]
    set wanted [expr {$target - $memory_advance}]
    set early [expr {$wanted - [arrival [$memory getName]/A_CLK]}]
    lassign [$pin getAvgXY] found x y
    set added 0
    while {$early > 0.05 && $added < 12} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$memory getName]/A_CLK] \
        -location [list [microns $x] [microns [expr {$y - round(4.0 * $dbu)}]]] \
        -buffer_name eco_memory_${memory_index}_$added -net_name eco_memory_${memory_index}_${added}_net
      [$pin getNet] setSigType CLOCK
      incr added
      set early [expr {$wanted - [arrival [$memory getName]/A_CLK]}]
    }
    note [format "memory %s: %d buffers, %.3f ns from its arrival (%.3f ns)" [$memory getName] $added \
      [expr {-$early}] $wanted]
    incr memory_index
  }

  # CLOCK EDGES
  # The sign-off bound is 150 ps at the typical corner, about 0.2 ns here: a clock buffer whose
  # loads see more than 0.17 ns is sized up. One that is the largest already is only reported.
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max] )}]
      }
    }
    # The tiles' trunk is balanced by its own construction.
    if {$driver eq "" || $worst < 0.17 || [string match tile_clock_* [$driver getName]]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      # A clock gate comes in one size, so a buffer after it takes its loads.
      set loads {}
      set load_iterm ""
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          set load_iterm $iterm
        }
      }
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] -location [list [microns $x] [microns $y]] \
        -buffer_name eco_gate_buffer_$sized -net_name eco_gate_buffer_${sized}_net
      [$load_iterm getNet] setSigType CLOCK
      incr sized
      note [format "clock net %s: %.3f ns at its loads, a buffer added after %s (%s)" [$net getName] $worst \
        [$driver getName] $master]
      continue
    }
    set bigger [dict get {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
      sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 ""} $master]
    if {$bigger ne ""} {
      replace_cell [$driver getName] [get_lib_cells */$bigger]
      incr sized
      note [format "clock net %s: %.3f ns at its loads, %s sized to %s" [$net getName] $worst \
        [$driver getName] $bigger]
    } else {
      note [format "clock net %s: %.3f ns at its loads, driven by %s already" [$net getName] \
        $worst $master]
    }
  }
  note "clock drivers sized up: $sized"
  note [slack_line "slow after the clock edits"]

  # SETUP
  # In the functional mode that sign-off times, the test controls are constant; left free, the
  # flow's constraints show paths from them that no mode has. The margin covers flat timing, which
  # reads the kit's own revision of the cell Liberty: 0.13 ns slower than the platform's copy on
  # the worst path of run r12, and 0.1 to 0.15 ns on the readout paths of run r11.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  note [slack_line "slow functional, before"]
  repair_timing -setup -setup_margin 0.25 -repair_tns 100 -verbose
  note [slack_line "slow functional, repaired"]
  report_checks -path_delay max -group_path_count 10 -format end > $reports/${tag}_setup.txt
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 > $reports/${tag}_setup_paths.txt
  unset_case_analysis [get_ports {scan_en test_mode}]

  # MEMORY INPUT EDGES
  # A net routed round a memory can reach its pins with an edge past the memory's limit, which the
  # placement's estimates did not show (run r18: A_REN at 0.625 ns against 0.595 ns, behind an
  # sg13g2_sdfrbpq_1). Such a net's driver is sized up one step in place, so no net is added.
  set sized_drivers 0
  foreach memory [concat [top_instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] [top_instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]] {
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set slew [get_property [get_pins [$memory getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew < 0.5} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set master [[$driver getInst] getMaster]
        set bigger [regsub {_1$} [$master getName] {_2}]
        if {$bigger ne [$master getName] && [[ord::get_db] findMaster $bigger] ne "NULL"} {
          replace_cell [[$driver getInst] getName] [get_lib_cells */$bigger]
          incr sized_drivers
          note [format "memory pin %s/%s: %.3f ns, %s sized to %s" [$memory getName] [[$iterm getMTerm] getName] \
            $slew [[$driver getInst] getName] $bigger]
        } else {
          note [format "memory pin %s/%s: %.3f ns, driven by %s" [$memory getName] [[$iterm getMTerm] getName] \
            $slew [$master getName]]
        }
      }
    }
  }
  note "memory input drivers sized up: $sized_drivers"
}

# HOLD
# At fast, the nets of slow paths near their limit are kept from the repair, so that a delay cell
# is put where it delays only the paths that need it. An endpoint that is then still short gets
# its delay cell at its own pin.
set kept {}
if {$corner eq "fast"} {
  set channel [open $::env(ECO_CRITICAL_NETS)]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      lappend kept [get_nets $name]
    }
  }
  close $channel
  if {[llength $kept]} {
    set_dont_touch $kept
  }
}
repair_timing -hold -hold_margin 0.08 -verbose
if {[llength $kept]} {
  unset_dont_touch $kept
  set mended 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set added 0
    while {$slack < 0.05 && $added < 4} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $endpoint] -buffer_name hold
      incr added
      incr mended
      set slack [get_property [get_pins $endpoint] slack_min]
    }
  }
  note "hold: [llength $kept] nets of near slow paths kept from the repair, $mended delay cells put at endpoints"
}
note [slack_line "$corner after hold repair"]

# With ECO_DRY set, the round stops here and writes nothing, for a look at the repairs alone.
if {[info exists ::env(ECO_DRY)]} {
  report_checks -path_delay min -group_path_count 10 -format end
  exit
}

# LEGALIZATION
# Only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
note "nets to route again: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${tag}_congestion.rpt

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $reports/${tag}_antennas.txt

set violations 0
if {[file exists $reports/${tag}_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [top_read_text $reports/${tag}_drc.rpt]]
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
note "drc violations $violations" "unrouted nets $unrouted"
set report [open $reports/$tag.txt w]
puts $report [join $lines \n]
close $report
if {$violations > 0 || $unrouted > 0} {
  write_db $::env(TOP_BUILD)/5_3_${tag}_failed.odb
  error "the ECO's detailed route left $violations violations and $unrouted unrouted nets"
}
write_db $::env(TOP_BUILD)/$::env(ECO_OUTPUT)
# The picture is for the run's record; the fast round of run r12 lost its database when the
# picture stopped the session ('invalid command name "ets"'), so it now comes last and may fail.
if {[catch {save_image -width 1600 $reports/$tag.png} message]} {
  puts "no layout picture: $message"
}
