source flow/top/load.tcl
top_load $::env(TOP_BUILD)/1_synth.v

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch} {
  return [expr {round(round($value / $pitch) * $pitch * 1000) / 1000.0}]
}

proc snap_up {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-9) * $pitch * 1000) / 1000.0}]
}

# SYNTHESIS BUFFERS AND TIES
# The tie cells are spread before the buffers go, because one tie can drive several buffers.
repair_tie_fanout -separation 0 [top_lib_pin sg13g2_tielo L_LO]
repair_tie_fanout -separation 0 [top_lib_pin sg13g2_tiehi L_HI]
remove_buffers

# SCAN REPLACEMENT
# Done in the floorplan stage, before the power grid and placement, so that both see the final
# cells. The reset synchronizer stays out of the chains: its first stage is the flop that rst_n reaches
# with no logic between, and its second stage is the flop behind that.
set synchronizer {}
foreach load [[[$block findBTerm rst_n] getNet] getITerms] {
  if {[[$load getMTerm] getName] ne "D"} {
    continue
  }
  set first [$load getInst]
  lappend synchronizer [$first getName]
  foreach next [[[$first findITerm Q] getNet] getITerms] {
    if {[[$next getMTerm] getName] eq "D"} {
      lappend synchronizer [[$next getInst] getName]
    }
  }
}
if {[llength $synchronizer] != 2} {
  error "expected the two flops of the reset synchronizer behind rst_n, found: $synchronizer"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach flop [top_instances_of sg13g2_dfrbp*] {
  set name [$flop getName]
  if {$name in $synchronizer} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_d} [[$flop getMaster] getName] sg13g2_sd]]
  set connections {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}

# Area of the top's own cells after scan replacement.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# MACROS BY THE DATA FLOW
# Tile t takes the ADC lanes 2t and 2t+1, so the tiles are ordered west to east by the lowest
# adc_data bit that reaches them.
set tiles [top_instances_of dpp_tile]
set tile_rank {}
foreach tile $tiles {
  set lowest 1000000
  foreach iterm [$tile getITerms] {
    if {![string match adc_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach port [[$iterm getNet] getBTerms] {
      regexp {\[(\d+)\]} [$port getName] -> bit
      set lowest [expr {min($lowest, $bit)}]
    }
  }
  lappend tile_rank [list $lowest $tile]
}
set tiles {}
foreach entry [lsort -integer -index 0 $tile_rank] {
  lappend tiles [lindex $entry 1]
}
if {[llength $tiles] != 4} {
  error "expected four tiles, found [llength $tiles]"
}

# Line buffer t stores tile t's line words, so each 256x64 memory is matched to the tile whose
# line_data output reaches its write data, searching back through a few cells.
proc tiles_behind {iterm depth} {
  set found {}
  set nets [list [$iterm getNet]]
  set seen {}
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "dpp_tile"} {
          if {[string match line_data* [[$driver getMTerm] getName]]} {
            dict incr found [$inst getName]
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] ni {CLK GATE SCE SCD RESET_B}} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set line_buffers {}
foreach tile $tiles {
  lappend line_buffers {}
}
foreach memory [top_instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
  set votes {}
  foreach iterm [$memory getITerms] {
    if {[string match A_DIN* [[$iterm getMTerm] getName]]} {
      foreach {name count} [tiles_behind $iterm 8] {
        dict incr votes $name $count
      }
    }
  }
  if {[dict size $votes] != 1} {
    error "[$memory getName]: its write data comes from tiles [dict keys $votes], expected exactly one"
  }
  set t [lsearch -exact [lmap tile $tiles {$tile getName}] [dict keys $votes]]
  if {[lindex $line_buffers $t] ne ""} {
    error "two line buffers store tile $t"
  }
  lset line_buffers $t $memory
}
set small_memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [top_instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]]
if {[llength $small_memories] != 2} {
  error "expected the trim and learned memories, found [llength $small_memories]"
}

# OUTLINE
# Signal tracks are those of the tile (x 0.48, y 0.42 on Metal1 to Metal5, from the origin), so a tile
# origin on that grid puts every tile pin on a top track. Origins in y also sit on the row grid.
set x_pitch 0.48
set y_pitch 0.42
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq "CoreSite"} {
      set site $candidate
    }
  }
}
set row_height [microns [$site getHeight]]

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set buffer_master [[lindex $line_buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set small_master [[lindex $small_memories 0] getMaster]
set small_width [microns [$small_master getWidth]]
set small_height [microns [$small_master getHeight]]

# Tile channels of about 15 um and a margin of about 10 um south and west of the tiles. The pin
# channels at the memory pins and over the tiles' north pins are 80 um, twice the first estimate:
# the tiles block Metal1 to Metal5, so every bus between the tiles, the memories and the east end
# runs east to west in the north strip, and global routing overflowed with 40 and 60 um.
set tile_channel_target 15.0
set margin_target 10.0
set pin_channel 80.0

# A 256x32 memory's NWell reaches its west, east and north edges and runs 0.225 um past its south
# edge, and a cell's NWell runs 0.24 um past its sides and 0.39 um past the row edge. Cells must
# keep 1.8 um of NWell spacing (NW.b1) from the memory's wells, which needs 2.415 um at the south
# edge, so every memory keeps cells 3 um away.
set macro_halo 3.0

set tile_pitch [snap [expr {$tile_width + $tile_channel_target}] $x_pitch]
set tile_channel [expr {$tile_pitch - $tile_width}]
set tile_x0 [snap $margin_target $x_pitch]
set tile_y0 [snap_up $margin_target $row_height]
set tile_top [expr {$tile_y0 + $tile_height}]
set die_width [snap_up [expr {2 * $tile_x0 + 4 * $tile_width + 3 * $tile_channel}] $x_pitch]

# The pair stands over the east tile and under its line buffer, so it leaves a corridor between
# its two memories straight above that tile's line_data pins, through which the line words climb
# to the line buffer. East of the pair a pin channel reaches the edge for the east ports.
set line_pins {}
foreach mterm [$tile_master getMTerms] {
  if {[string match line_data* [$mterm getName]]} {
    set box [[lindex [$mterm getMPins] 0] getBBox]
    lappend line_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set east_tile_x [expr {$tile_x0 + 3 * $tile_pitch}]
set corridor_west [expr {$east_tile_x + [tcl::mathfunc::min {*}$line_pins] - $pin_channel / 2}]
set corridor_east [expr {$east_tile_x + [tcl::mathfunc::max {*}$line_pins] + $pin_channel / 2}]
set shift [expr {min(0.0, $die_width - $pin_channel - $macro_halo - ($corridor_east + $small_width))}]
set small_west [snap [expr {$corridor_west + $shift - $small_width - $macro_halo}] $x_pitch]
set small_east [snap_up [expr {$corridor_east + $shift + $macro_halo}] $x_pitch]

# The logic band lies between the two pin channels and holds the pair at its east end, where the
# pair, its corridor and the east pin channel take a strip as tall as a memory with its halo. The
# rest of the band takes the top's cells at 52.5%, the middle of the 52 to 53% window, after the
# growth from scan to routing measured on run r13 (333,372 um2 routed over 225,650 um2). The band
# is never less than the memories plus 60 um of logic and wiring above them, which the AXI slave
# and registers at the east end need to route.
set utilization_target 0.525
set growth 1.477
set room_over_memories 60.0
set pair_strip [expr {($die_width - $small_west + $macro_halo) * ($small_height + $macro_halo)}]
set needed [expr {$cell_area * $growth / $utilization_target}]
set band_height [expr {max($small_height + 2 * $macro_halo + $room_over_memories, ($needed + $pair_strip) / $die_width)}]
set band_height [snap $band_height $y_pitch]
set band_y0 [snap_up [expr {$tile_top + $pin_channel}] $row_height]
# The core (the rows) ends one row short of the north and south edges, so that no supply rail lies
# on the outline, where the grid could not reach it. The line buffers sit at the top of the core.
# The pin channel under them takes up the rounding to whole rows, so that the band keeps its height.
set die_height [snap_up [expr {$band_y0 + $band_height + $pin_channel + $buffer_height + $row_height}] $row_height]
set buffer_y [expr {$die_height - $row_height - $buffer_height}]
set north_channel [expr {$buffer_y - $band_y0 - $band_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site CoreSite

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO PLACEMENT
# Tiles in a row on the south margin, all R0. Line buffer t is centred over tile t along the north
# edge, and the trim and learned memories stand at the east end of the band. All memories keep R0,
# which puts their pins on the south edge, facing the logic.
set placement {}
for {set t 0} {$t < 4} {incr t} {
  set x [expr {$tile_x0 + $t * $tile_pitch}]
  lappend placement [lindex $tiles $t] $x $tile_y0
  set centre [expr {$x + $tile_width / 2}]
  lappend placement [lindex $line_buffers $t] [snap [expr {$centre - $buffer_width / 2}] $x_pitch] $buffer_y
}
lappend placement [lindex $small_memories 0] $small_west $band_y0
lappend placement [lindex $small_memories 1] $small_east $band_y0
set small_x [expr {$small_east + $small_width + 2 * $macro_halo}]
foreach {inst x y} $placement {
  $inst setOrient R0
  $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
# Row pieces narrower than 20 um (in the tile channels and at the outline's corners) are dropped.
# Every macro must lie inside the die and overlap no other.
set die [$block getDieArea]
foreach {inst x y} $placement {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] leaves the die"
  }
  foreach {other other_x other_y} $placement {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# The halo is kept on each memory, where the placement and the project's checks read it.
foreach memory [concat $line_buffers $small_memories] {
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $memory $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# BLOCKAGES
# The tile channels carry only the neighbour exchange, so they get no cells. The pin channels
# get soft blockages: global placement keeps out, while buffers from repair may still go in.
proc blockage {x0 y0 x1 y1 soft} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $box setSoft
  }
}
for {set t 0} {$t < 3} {incr t} {
  set x0 [expr {$tile_x0 + $t * $tile_pitch + $tile_width}]
  blockage $x0 0 [expr {$x0 + $tile_channel}] $tile_top 0
}
blockage 0 $tile_top $die_width $band_y0 1
blockage 0 [expr {$band_y0 + $band_height}] $die_width $buffer_y 1
blockage [expr {$small_x - 2 * $macro_halo}] $band_y0 $die_width [expr {$band_y0 + $small_height + $macro_halo}] 1
blockage [expr {$small_west + $small_width + $macro_halo}] $band_y0 [expr {$small_east - $macro_halo}] \
  [expr {$band_y0 + $small_height + $macro_halo}] 1

# PINS
# A port wired to a tile pin on the tile's south edge goes straight below that pin, on its layer,
# so that the samples sit under their lanes and the readout bus under u_tile1's feedthrough.
set pin_width 0.2
set pin_length 0.8
set south_ports {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "dpp_tile"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape yMin] == 0} {
          set x [expr {[microns [lindex [$inst getOrigin] 0]] + [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
          place_pin -pin_name [$port getName] -layer [[$shape getTechLayer] getName] -location [list $x 0] \
            -pin_size [list $pin_width $pin_length] -force_to_die_boundary
          lappend south_ports [$port getName]
        }
      }
    }
  }
}

# The rest go at the east end within the north strip, bottom to top: scan, strobes, reset, clock
# and axi_phase near the tiles' clock pins, then the AXI4-Lite channels.
proc ports_matching {pattern} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]]} {
      lappend names [$port getName]
    }
  }
  return [lsort -dictionary $names]
}
set east_order {}
foreach pattern {scan_in* scan_out* scan_en test_mode line_strobe frame_strobe rst_n clk axi_phase s_axi_aresetn
  s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} {
  foreach name [ports_matching $pattern] {
    if {$name ni $east_order && $name ni $south_ports} {
      lappend east_order $name
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getName] ni $east_order && [$port getName] ni $south_ports && [$port getSigType] ni {POWER GROUND}} {
    error "port [$port getName] has no place on an edge"
  }
}
set east_low [expr {$tile_top + 5.0}]
set east_high [expr {$die_height - 5.0}]
set east_step [expr {($east_high - $east_low) / [llength $east_order]}]
set index 0
foreach name $east_order {
  set y [snap [expr {$east_low + ($index + 0.5) * $east_step}] $y_pitch]
  place_pin -pin_name $name -layer Metal3 -location [list $die_width $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr index
}

# PIN ALIGNMENT
# Every tile pin must lie on a top track, and meet its partner (a port or the next tile's pin) at
# zero offset across the edge.
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] x0 y0
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  return [list [microns [expr {$x0 + ([$shape xMin] + [$shape xMax]) / 2}]] \
    [microns [expr {$y0 + ([$shape yMin] + [$shape yMax]) / 2}]] [[$shape getTechLayer] getDirection]]
}
set off_track 0
set worst_partner 0.0
set partners 0
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_centre $iterm] x y direction
    set across [expr {$direction eq "VERTICAL" ? $x : $y}]
    set pitch [expr {$direction eq "VERTICAL" ? $x_pitch : $y_pitch}]
    if {abs($across / $pitch - round($across / $pitch)) > 1e-6} {
      incr off_track
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      set box [[lindex [$port getBPins] 0] getBBox]
      if {[$box yMin] == 0} {
        set offset [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x)}]
        set worst_partner [expr {max($worst_partner, $offset)}]
        incr partners
      }
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $tile && [[[$other getInst] getMaster] getName] eq "dpp_tile"} {
        lassign [pin_centre $other] other_x other_y
        set worst_partner [expr {max($worst_partner, abs($other_y - $y))}]
        incr partners
      }
    }
  }
}

# REPORT
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set band_area [expr {$die_width * $band_height - ($die_width - $small_west + $macro_halo) * ($small_height + $macro_halo)}]
set report ""
append report [format "outline                 %.2f x %.2f um (%.2f : 1)\n" $die_width $die_height [expr {$die_width / $die_height}]]
append report [format "tile                    %.2f x %.2f um, pitch %.2f um, channel %.2f um\n" $tile_width $tile_height $tile_pitch $tile_channel]
for {set t 0} {$t < 4} {incr t} {
  set tile [lindex $tiles $t]
  set buffer [lindex $line_buffers $t]
  append report [format "tile %d  %-8s origin (%.2f, %.2f)   line buffer %-28s origin (%.2f, %.2f)\n" $t [$tile getName] \
    [microns [lindex [$tile getOrigin] 0]] [microns [lindex [$tile getOrigin] 1]] [$buffer getName] \
    [microns [lindex [$buffer getOrigin] 0]] [microns [lindex [$buffer getOrigin] 1]]]
}
foreach memory $small_memories {
  append report [format "memory  %-28s origin (%.2f, %.2f)\n" [$memory getName] \
    [microns [lindex [$memory getOrigin] 0]] [microns [lindex [$memory getOrigin] 1]]]
}
append report [format "south margin            %.2f um, west margin %.2f um\n" $tile_y0 $tile_x0]
append report [format "pin channels            %.2f um over the tiles, %.2f um under the line buffers\n" \
  [expr {$band_y0 - $tile_top}] $north_channel]
append report [format "logic band              y %.2f to %.2f um, %.2f um tall\n" $band_y0 [expr {$band_y0 + $band_height}] $band_height]
append report [format "north strip             %.2f um\n" [expr {$die_height - $tile_top}]]
append report [format "top cells after scan    %.0f um2, %d flops replaced, synchronizer %s\n" $cell_area $replaced $synchronizer]
append report [format "band area               %.0f um2 outside macros, halos and channels\n" $band_area]
append report [format "band utilization        %.1f%% now, %.1f%% with growth %.3f (target %.1f%%)\n" \
  [expr {100 * $cell_area / $band_area}] [expr {100 * $cell_area * $growth / $band_area}] $growth [expr {100 * $utilization_target}]]
append report [format "ports                   %d south, %d east\n" [llength $south_ports] [llength $east_order]]
append report [format "tile pins off track     %d\n" $off_track]
append report [format "pin partners            %d, worst offset %.3f um\n" $partners $worst_partner]
top_write_report floorplan.txt $report

write_db $::env(TOP_BUILD)/2_floorplan.odb
