source flow/top/load.tcl
top_load $::env(TOP_BUILD)/4_place.odb slow flow/constraints/dpp_top_func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# AREA AND UTILIZATION
# The band is the north strip above the tiles, less the macros with their halos and the pin
# channels under soft blockages.
set tile_top 0
foreach tile [top_instances_of dpp_tile] {
  set tile_top [expr {max($tile_top, [[$tile getBBox] yMax])}]
}
set die [$block getDieArea]
set core_area [area_of $die]
set cells 0
set cell_area 0.0
set band_cells 0.0
set macro_area 0.0
set band_area [expr {double([$die xMax] - [$die xMin]) * ([$die yMax] - $tile_top) / $dbu / $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_of $box]}]
    if {[$box yMin] >= $tile_top} {
      set halo [[$inst getHalo] xMin]
      set band_area [expr {$band_area - double([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo) / $dbu / $dbu}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_of $box]}]
  if {[$box yMin] >= $tile_top} {
    set band_cells [expr {$band_cells + [area_of $box]}]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [[$blockage getBBox] yMin] >= $tile_top} {
    set band_area [expr {$band_area - [area_of [$blockage getBBox]]}]
  }
}

set report ""
append report [format "placed cells            %d (%.0f um2), %.0f um2 in the north strip\n" $cells $cell_area $band_cells]
append report [format "macro area              %.0f um2 (4 tiles, 6 memories)\n" $macro_area]
append report [format "core utilization        %.1f%% (cells and macros over %.0f um2)\n" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]
append report [format "strip utilization       %.1f%% of the north strip's %.0f um2 outside macros, halos and channels\n" \
  [expr {100 * $band_cells / $band_area}] $band_area]

# TIMING
# Functional mode at the slow corner with 5% derates, after placement, with the tiles and memories
# timed by their Liberty views and the clocks still ideal.
proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%8.3f  %s -> %s" [get_property $path slack] $start $end]
}

# The timer keeps seconds.
append report [format "setup WNS %.3f ns, TNS %.3f ns\n" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
append report [format "hold  WNS %.3f ns, TNS %.3f ns\n" [expr {[sta::worst_slack_cmd min] * 1e9}] \
  [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
append report "\nworst setup paths\n"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  append report "[path_line $path]\n"
}

# Every memory output goes straight to a register at the macro's pins.
append report "\nworst memory read paths (setup)\n"
foreach memory [concat [top_instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] [top_instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]] {
  set outputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == output"]
  foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 1] {
    append report "[path_line $path]\n"
  }
}

append report "\nreadout through u_tile1's feedthrough (setup, hold)\n"
foreach through {ft_down_in* ft_up_out} {
  foreach delay {max min} {
    foreach path [find_timing_paths -through [get_pins u_tile1/$through] -path_delay $delay -group_path_count 1] {
      append report "$delay [path_line $path]\n"
    }
  }
}

append report "\nneighbour exchange between tiles (setup, hold)\n"
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  foreach pins {nbr_e_out* nbr_w_out*} {
    set outputs [get_pins -quiet $tile/$pins]
    foreach delay {max min} {
      foreach path [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1] {
        append report "$delay [path_line $path]\n"
      }
    }
  }
}
top_write_report place_report.txt $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $::env(TOP_BUILD)/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(TOP_BUILD)/reports/place_hold_paths.txt
check_setup -verbose > $::env(TOP_BUILD)/reports/place_check_setup.txt

# UNCONSTRAINED ENDPOINTS
# The only endpoint without a clock check may be the synchronizer's first stage, which rst_n
# reaches under its maximum delay bound; any other fails the stage.
proc driven_by_port {pin port} {
  set net [get_nets -of_objects [get_pins $pin]]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [get_ports -quiet -of_objects $net]] && [get_full_name [get_ports -of_objects $net]] eq $port} {
      return 1
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  return 0
}
set channel [open $::env(TOP_BUILD)/reports/place_check_setup.txt]
set lines [split [read $channel] "\n"]
close $channel
set in_endpoints 0
set unexpected {}
foreach line $lines {
  if {[string match "Warning: *unconstrained endpoint*" $line]} {
    set in_endpoints 1
    continue
  }
  if {[string match "Warning:*" $line]} {
    set in_endpoints 0
    continue
  }
  set pin [string trim $line]
  if {$in_endpoints && $pin ne "" && ![driven_by_port $pin rst_n]} {
    lappend unexpected $pin
  }
}
if {[llength $unexpected]} {
  error "[llength $unexpected] unconstrained endpoints, such as [lrange $unexpected 0 4]"
}

# CONGESTION
# The lower layers keep 70% of their tracks: at this level all wiring shares the north strip, so the
# heavier adjustments that speed up detailed routing of a dense block would hide real capacity.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# The rip-up passes are capped, because the figure is an estimate and each pass takes minutes here.
global_route -allow_congestion -congestion_iterations 20 \
  -congestion_report_file $::env(TOP_BUILD)/reports/place_congestion.rpt -verbose

# PICTURE
write_def $::env(TOP_BUILD)/4_place.def
set lefs [list [file normalize $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef] [file normalize $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]]
foreach sram $::env(TOP_SRAMS) {
  lappend lefs [file normalize $::env(TOP_SRAM_DIR)/lef/${sram}.lef]
}
lappend lefs [file normalize $::env(TOP_TILE_LEF)]
exec klayout -zz -r flow/top/picture.py -rd def_file=$::env(TOP_BUILD)/4_place.def -rd lefs=[join $lefs " "] \
  -rd out=$::env(TOP_BUILD)/reports/place.png -rd width=1600
