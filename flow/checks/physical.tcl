set failures 0
set checks 0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc verdict {result name figure details} {
  global failures checks
  incr checks
  if {$result eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s  %-20s %s" $result $name $figure]
  foreach line [lrange $details 0 9] {
    puts "      $line"
  }
  if {[llength $details] > 10} {
    puts "      ... [expr {[llength $details] - 10}] more"
  }
}

proc pass {name figure {details {}}} {
  verdict PASS $name $figure $details
}

proc fail {name figure {details {}}} {
  verdict FAIL $name $figure $details
}

proc judge {bad name figure details} {
  if {$bad} {
    fail $name $figure $details
  } else {
    pass $name $figure $details
  }
}

# INPUTS
set tile_path [setting PHYSICAL_TILE_DATABASE build/dpp_tile/6_final.odb]
set lef_path [setting PHYSICAL_TILE_LEF build/dpp_tile/views/dpp_tile.lef]
set top_path [setting PHYSICAL_TOP_DATABASE build/dpp_top/6_final.odb]

# Each level's routed utilization must lie in a window one point wide below its target.
set tile_utilization_target [setting PHYSICAL_TILE_UTILIZATION 58.0]
set tile_utilization_tolerance [setting PHYSICAL_TILE_TOLERANCE 1.0]
set top_utilization_target [setting PHYSICAL_TOP_UTILIZATION 53.0]
set top_utilization_tolerance [setting PHYSICAL_TOP_TOLERANCE 1.0]
set hold_limit [setting PHYSICAL_HOLD_LIMIT 8.0]
set hold_pattern [setting PHYSICAL_HOLD_PATTERN {^hold[0-9]+$}]
set macro_halo_um [setting PHYSICAL_MACRO_HALO 3.0]
set fill_pattern sg13g2_fill_*

set tile_block ""
set tile_db [odb::dbDatabase_create]
if {![file isfile $tile_path]} {
  fail inputs "no tile database at $tile_path"
} elseif {[catch {odb::read_db $tile_db $tile_path}]} {
  fail inputs "the tile database $tile_path cannot be read"
} else {
  set tile_block [[$tile_db getChip] getBlock]
}

set top_block ""
if {![file isfile $top_path]} {
  fail inputs "no top database at $top_path"
} elseif {[catch {read_db $top_path}]} {
  fail inputs "the top database $top_path cannot be read"
} else {
  set top_block [ord::get_db_block]
}

# The final LEF is read twice, into the tile's database and into the top's, so that each
# comparison shares one technology.
set tile_lef_master ""
set top_lef_master ""
if {![file isfile $lef_path]} {
  fail inputs "no tile LEF at $lef_path"
} else {
  set lef_read 1
  if {$tile_block ne ""} {
    set lef_read [expr {$lef_read && ![catch {odb::read_lef $tile_db $lef_path} tile_lef_library]}]
  }
  if {$top_block ne ""} {
    set lef_read [expr {$lef_read && ![catch {odb::read_lef [ord::get_db] $lef_path} top_lef_library]}]
  }
  if {$lef_read && $tile_block ne ""} {
    set tile_lef_master [$tile_lef_library findMaster dpp_tile]
  }
  if {$lef_read && $top_block ne ""} {
    set top_lef_master [$top_lef_library findMaster dpp_tile]
  }
  if {!$lef_read || $tile_lef_master eq "NULL" || $top_lef_master eq "NULL"} {
    fail inputs "$lef_path cannot be read or holds no macro dpp_tile"
    set tile_lef_master ""
    set top_lef_master ""
  }
}

# NEGATIVE TESTS
# Each moves one object in memory only, so that a check can be seen to fail. The databases on
# disk are never written.
if {[setting PHYSICAL_MOVE_TILE ""] ne "" && $top_block ne ""} {
  lassign $::env(PHYSICAL_MOVE_TILE) name dx dy
  set inst [$top_block findInst $name]
  set dbu [$top_block getDbUnitsPerMicron]
  lassign [$inst getOrigin] x y
  $inst setPlacementStatus PLACED
  $inst setOrigin [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
  puts "test: $name moved by ($dx, $dy) um in memory"
}
if {[setting PHYSICAL_DISCONNECT ""] ne "" && $top_block ne ""} {
  lassign $::env(PHYSICAL_DISCONNECT) name pin
  [[$top_block findInst $name] findITerm $pin] disconnect
  puts "test: $name/$pin disconnected in memory"
}
if {[setting PHYSICAL_MOVE_PIN ""] ne "" && $tile_block ne ""} {
  lassign $::env(PHYSICAL_MOVE_PIN) name dx dy
  set bpin [lindex [[$tile_block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set dbu [$tile_block getDbUnitsPerMicron]
  set step_x [expr {round($dx * $dbu)}]
  set step_y [expr {round($dy * $dbu)}]
  set corners [list [expr {[$box xMin] + $step_x}] [expr {[$box yMin] + $step_y}] \
    [expr {[$box xMax] + $step_x}] [expr {[$box yMax] + $step_y}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$corners
  puts "test: tile pin $name moved by ($dx, $dy) um in memory"
}

# SHAPES AND TRACKS
proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Pin shapes of a master or a block, as name -> {use {{layer x0 y0 x1 y1} ...}}. The top's copy of
# the view marks clk as CLOCK where the LEF says SIGNAL, so CLOCK is taken as SIGNAL.
proc pin_use {type} {
  return [expr {$type eq "CLOCK" ? "SIGNAL" : $type}]
}

proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [list [pin_use [$mterm getSigType]] [lsort $shapes]]
  }
  return $pins
}

proc block_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [list [pin_use [$bterm getSigType]] [lsort $shapes]]
  }
  return $pins
}

# Differences between two pin sets, as text lines.
proc pin_differences {expected actual expected_name actual_name} {
  set lines {}
  dict for {name entry} $expected {
    if {![dict exists $actual $name]} {
      lappend lines "$name is in $expected_name but not in $actual_name"
    } elseif {[dict get $actual $name] ne $entry} {
      lappend lines "$name: $expected_name $entry, $actual_name [dict get $actual $name]"
    }
  }
  dict for {name entry} $actual {
    if {![dict exists $expected $name]} {
      lappend lines "$name is in $actual_name but not in $expected_name"
    }
  }
  return $lines
}

# Track coordinates of a layer across its routing direction, as a dict for lookup.
proc track_set {block layer} {
  global track_cache
  set key "$block [$layer getName]"
  if {![info exists track_cache($key)]} {
    set grid [$block findTrackGrid $layer]
    set found {}
    if {$grid ne "NULL"} {
      set coordinates [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
      foreach coordinate $coordinates {
        dict set found $coordinate 1
      }
    }
    set track_cache($key) $found
  }
  return $track_cache($key)
}

# Centre of a shape across the routing direction of its layer.
proc across {layer x0 y0 x1 y1} {
  if {[$layer getDirection] eq "VERTICAL"} {
    return [expr {($x0 + $x1) / 2.0}]
  }
  return [expr {($y0 + $y1) / 2.0}]
}

# Offsets between a pin shape and every wire shape of the net that meets it on the pin's layer:
# segments along the layer's direction and vias are measured from the pin's centre line, while
# wrong-way segments are only counted. Returns {shapes wrong_way worst_offset}.
proc wire_offsets {net layer x0 y0 x1 y1} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 0 0}
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set centre [across $layer $x0 $y0 $x1 $y1]
  set met 0
  set wrong_way 0
  set worst 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} {
          continue
        }
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          continue
        }
        incr met
        set offset [expr {abs(($vertical ? $x : $y) - $centre)}]
      } else {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} {
          continue
        }
        incr met
        set along_y [expr {[$shape getDY] > [$shape getDX]}]
        if {$along_y != $vertical} {
          incr wrong_way
          continue
        }
        set offset [expr {abs([across $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] - $centre)}]
      }
      set worst [expr {max($worst, $offset)}]
    }
  }
  return [list $met $wrong_way $worst]
}

proc has_routing {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# CELL AREAS
# Standard cells only: macros and the kit's fill cells are left out, while tap, tie, antenna
# diode, clock tree and hold cells count. Returns {cell_area hold_area hold_cells fill_cells
# unnamed_delay_cells} in um2.
proc cell_areas {block} {
  global fill_pattern hold_pattern
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  set fill_cells 0
  set unnamed_delay 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match $fill_pattern [$master getName]]} {
      incr fill_cells
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
      incr unnamed_delay
    }
  }
  return [list $cell_area $hold_area $hold_cells $fill_cells $unnamed_delay]
}

proc rectangle_area {rectangles} {
  set xs {}
  set ys {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# TILE PINS
if {$tile_block eq "" || $tile_lef_master eq ""} {
  fail tile_lef "cannot run without the tile database and its LEF"
} else {
  set details [pin_differences [block_pins $tile_block] [master_pins $tile_lef_master] database LEF]
  set die [$tile_block getDieArea]
  if {[$die dx] != [$tile_lef_master getWidth] || [$die dy] != [$tile_lef_master getHeight]} {
    lappend details [format "LEF size %.2f x %.2f um, die %.2f x %.2f um" \
      [microns $tile_block [$tile_lef_master getWidth]] [microns $tile_block [$tile_lef_master getHeight]] \
      [microns $tile_block [$die dx]] [microns $tile_block [$die dy]]]
  }
  set count [llength [$tile_lef_master getMTerms]]
  judge [expr {[llength $details] > 0 || $count == 0}] tile_lef \
    "$count LEF pins against the tile database, [llength $details] differ" $details
}

if {$tile_block eq ""} {
  fail tile_tracks "cannot run without the tile database"
  fail tile_wires "cannot run without the tile database"
} else {
  set shapes 0
  set details {}
  set routed [has_routing $tile_block]
  set met_pins 0
  set unused 0
  set wrong_way 0
  set worst 0
  set wire_details {}
  foreach bterm [$tile_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr shapes
        set centre [across $layer {*}$corners]
        if {![dict exists [track_set $tile_block $layer] [expr {int($centre)}]] || $centre != int($centre)} {
          lappend details [format "%s on %s is off its tracks (centre %.3f um)" [$bterm getName] [$layer getName] \
            [microns $tile_block $centre]]
        }
        if {!$routed || [$bterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$bterm getNet] getITerms]] == 0} {
          incr unused
          continue
        }
        lassign [wire_offsets [$bterm getNet] $layer {*}$corners] met wrong offset
        incr wrong_way $wrong
        if {$met == 0} {
          lappend wire_details "[$bterm getName]: no wire meets the pin"
        } else {
          incr met_pins
          set worst [expr {max($worst, $offset)}]
          if {$offset > 0} {
            lappend wire_details [format "%s: wire %.3f um off the pin's centre" [$bterm getName] [microns $tile_block $offset]]
          }
        }
      }
    }
  }
  judge [expr {[llength $details] > 0 || $shapes == 0}] tile_tracks \
    "$shapes tile pin shapes, [llength $details] off the tile's tracks" $details
  if {!$routed} {
    fail tile_wires "the tile database holds no routing"
  } else {
    judge [expr {[llength $wire_details] > 0 || $met_pins == 0}] tile_wires \
      [format "%d pins met by the tile's own wires, worst offset %.3f um, %d wrong-way segments, %d pins unused inside" \
        $met_pins [microns $tile_block $worst] $wrong_way $unused] $wire_details
  }
}

# TOP PINS
# Tiles in order from west to east.
set tiles {}
if {$top_block ne ""} {
  set ranked {}
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq "dpp_tile"} {
      lappend ranked [list [lindex [$inst getOrigin] 0] $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    lappend tiles [lindex $entry 1]
  }
}

# A tile pin's shape in the top's coordinates, from the final LEF, as {layer x0 y0 x1 y1}.
proc tile_shape {inst name} {
  global top_lef_master
  set mterm [$top_lef_master findMTerm $name]
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lassign [$inst getOrigin] x y
  return [list [$shape getTechLayer] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
    [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
}

proc is_tie {iterm} {
  return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Ports reached from a net directly or through a chain of buffers.
proc ports_behind {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend found {*}[$net getBTerms]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] ni {POWER GROUND}} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

if {$top_block eq "" || $top_lef_master eq ""} {
  fail top_tile_master "cannot run without the top database and the tile's LEF"
  fail east_west "cannot run without the top database and the tile's LEF"
  fail south_ports "cannot run without the top database and the tile's LEF"
  fail top_tracks "cannot run without the top database and the tile's LEF"
  fail top_wires "cannot run without the top database and the tile's LEF"
} else {
  set dbu [$top_block getDbUnitsPerMicron]

  # The top must have been built with the final abstract.
  set masters {}
  foreach tile $tiles {
    dict set masters [$tile getMaster] 1
  }
  set details {}
  foreach master [dict keys $masters] {
    lappend details {*}[pin_differences [master_pins $master] [master_pins $top_lef_master] "the top's view" "the final LEF"]
    if {[$master getWidth] != [$top_lef_master getWidth] || [$master getHeight] != [$top_lef_master getHeight]} {
      lappend details "the top's view and the final LEF differ in size"
    }
  }
  foreach tile $tiles {
    if {[$tile getOrient] ne "R0"} {
      lappend details "[$tile getName] is placed [$tile getOrient]; only R0 is handled"
    }
  }
  judge [expr {[llength $details] > 0 || [llength $tiles] != 4}] top_tile_master \
    "[llength $tiles] tiles, [llength [$top_lef_master getMTerms]] pins of the final LEF against the top's view, [llength $details] differ" \
    $details

  # East-west partners across each channel: same net and nothing else on it, same layer,
  # same y, each on its own tile's facing edge.
  set pairs 0
  set worst 0
  set channels {}
  set details {}
  for {set t 0} {$t < [llength $tiles] - 1} {incr t} {
    set west [lindex $tiles $t]
    set east [lindex $tiles $t+1]
    lappend channels [format "%.2f" [microns $top_block [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
    foreach mterm [$top_lef_master getMTerms] {
      set name [$mterm getName]
      if {![regexp {^nbr_e_(in|out)(.*)$} $name -> direction bit]} {
        continue
      }
      set partner "nbr_w_[expr {$direction eq "in" ? "out" : "in"}]$bit"
      set label "[$west getName]/$name - [$east getName]/$partner"
      set iterm [$west findITerm $name]
      set other [$east findITerm $partner]
      if {$iterm eq "NULL" || $other eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend details "$label: no partner found"
        continue
      }
      set net [$iterm getNet]
      if {[$other getNet] ne $net} {
        lappend details "$label: not on one net"
        continue
      }
      set extra [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 2}]
      if {$extra > 0} {
        lappend details "$label: the net has $extra more connections"
      }
      lassign [tile_shape $west $name] layer x0 y0 x1 y1
      lassign [tile_shape $east $partner] other_layer other_x0 other_y0 other_x1 other_y1
      if {$layer ne $other_layer} {
        lappend details "$label: [$layer getName] against [$other_layer getName]"
      }
      if {$x1 != [[$west getBBox] xMax] || $other_x0 != [[$east getBBox] xMin]} {
        lappend details "$label: a pin is not on its tile's facing edge"
      }
      set offset [expr {abs(($y0 + $y1) / 2.0 - ($other_y0 + $other_y1) / 2.0)}]
      if {$offset > 0} {
        lappend details [format "%s: %.3f um apart in y" $label [microns $top_block $offset]]
      }
      set worst [expr {max($worst, $offset)}]
      incr pairs
    }
  }
  judge [expr {[llength $details] > 0 || $pairs == 0}] east_west \
    [format "%d pairs across channels of %s um, worst offset %.3f um" $pairs [join $channels ", "] [microns $top_block $worst]] \
    $details

  # South ports straight below their tile pins. A south pin that the top wires to anything but a
  # tie cell must reach a port on the die's south edge, directly or through buffers.
  set die [$top_block getDieArea]
  set pairs 0
  set worst 0
  set matched {}
  set details {}
  foreach tile $tiles {
    foreach mterm [$top_lef_master getMTerms] {
      set name [$mterm getName]
      set iterm [$tile findITerm $name]
      if {[$mterm getSigType] in {POWER GROUND} || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [tile_shape $tile $name] layer x0 y0 x1 y1
      if {$y0 != [[$tile getBBox] yMin]} {
        continue
      }
      set net [$iterm getNet]
      set logic 0
      foreach other [$net getITerms] {
        if {$other ne $iterm && ![is_tie $other]} {
          incr logic
        }
      }
      set ports [ports_behind $net]
      if {$logic == 0 && [llength $ports] == 0} {
        continue
      }
      if {[llength $ports] != 1} {
        lappend details "[$tile getName]/$name: [llength $ports] ports found, expected one"
        continue
      }
      set port [lindex $ports 0]
      dict incr matched $port
      set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
      if {[$box yMin] != [$die yMin]} {
        lappend details "[$tile getName]/$name: port [$port getName] is not on the south edge"
      }
      if {[$box getTechLayer] ne $layer} {
        lappend details "[$tile getName]/$name: port [$port getName] on [[$box getTechLayer] getName], pin on [$layer getName]"
      }
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ($x0 + $x1) / 2.0)}]
      if {$offset > 0} {
        lappend details [format "%s/%s: port %s %.3f um apart in x" [$tile getName] $name [$port getName] [microns $top_block $offset]]
      }
      set worst [expr {max($worst, $offset)}]
      incr pairs
    }
  }
  foreach port [$top_block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    if {$box ne "" && [$box yMin] == [$die yMin] && [dict exists $matched $port] == 0} {
      lappend details "port [$port getName] on the south edge reaches no tile pin"
    } elseif {[dict exists $matched $port] && [dict get $matched $port] > 1} {
      lappend details "port [$port getName] reaches [dict get $matched $port] tile pins"
    }
  }
  judge [expr {[llength $details] > 0 || $pairs == 0}] south_ports \
    [format "%d tile pins with a port straight below, worst offset %.3f um" $pairs [microns $top_block $worst]] $details

  # Every tile pin that the top wires to a net lies on a track of the top, and in a routed top
  # every wire that meets it runs on the pin's centre line.
  set routed [has_routing $top_block]
  set pins 0
  set met_pins 0
  set wrong_way 0
  set worst 0
  set dangling 0
  set details {}
  set wire_details {}
  foreach tile $tiles {
    foreach mterm [$top_lef_master getMTerms] {
      set name [$mterm getName]
      set iterm [$tile findITerm $name]
      if {[$mterm getSigType] in {POWER GROUND} || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr dangling
        continue
      }
      lassign [tile_shape $tile $name] layer x0 y0 x1 y1
      incr pins
      set centre [across $layer $x0 $y0 $x1 $y1]
      if {$centre != int($centre) || ![dict exists [track_set $top_block $layer] [expr {int($centre)}]]} {
        lappend details [format "%s/%s on %s is off the top's tracks (centre %.3f um)" [$tile getName] $name \
          [$layer getName] [microns $top_block $centre]]
      }
      if {!$routed} {
        continue
      }
      lassign [wire_offsets [$iterm getNet] $layer $x0 $y0 $x1 $y1] met wrong offset
      incr wrong_way $wrong
      if {$met == 0} {
        lappend wire_details "[$tile getName]/$name: no wire of the top meets the pin"
      } else {
        incr met_pins
        set worst [expr {max($worst, $offset)}]
        if {$offset > 0} {
          lappend wire_details [format "%s/%s: wire %.3f um off the pin's centre" [$tile getName] $name [microns $top_block $offset]]
        }
      }
    }
  }
  judge [expr {[llength $details] > 0 || $pins == 0}] top_tracks \
    "$pins connected tile pins, [llength $details] off the top's tracks, $dangling on nets of their own" $details
  if {!$routed} {
    fail top_wires "the top database holds no routing"
  } else {
    judge [expr {[llength $wire_details] > 0 || $met_pins == 0}] top_wires \
      [format "%d of %d tile pins met by the top's wires, worst offset %.3f um, %d wrong-way segments" \
        $met_pins $pins [microns $top_block $worst] $wrong_way] $wire_details
  }
}

# UTILIZATION
if {$tile_block eq ""} {
  fail tile_utilization "cannot run without the tile database"
} else {
  lassign [cell_areas $tile_block] tile_cell_area tile_hold_area tile_hold_cells tile_fill tile_unnamed
  set core [$tile_block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / pow([$tile_block getDbUnitsPerMicron], 2)}]
  set utilization [expr {$core_area > 0 ? 100 * $tile_cell_area / $core_area : 0}]
  set lowest [expr {$tile_utilization_target - $tile_utilization_tolerance}]
  judge [expr {$core_area == 0 || $utilization > $tile_utilization_target || $utilization < $lowest}] tile_utilization \
    [format "%.2f %% (%.0f um2 of cells over a core of %.0f um2, %d fill cells left out), target %.1f %%, pass from %.1f %%" \
      $utilization $tile_cell_area $core_area $tile_fill $tile_utilization_target $lowest] {}
}

# The band is the strip between the two pin channels that span the die (over the tiles and
# under the line buffers), less the macros with their halos and every blockage inside it.
if {$top_block eq ""} {
  fail top_utilization "cannot run without the top database"
} else {
  lassign [cell_areas $top_block] top_cell_area top_hold_area top_hold_cells top_fill top_unnamed
  set dbu [$top_block getDbUnitsPerMicron]
  set die [$top_block getDieArea]
  set channels {}
  foreach blockage [$top_block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
      lappend channels [list [$box yMin] [$box yMax]]
    }
  }
  set channels [lsort -integer -index 0 $channels]
  set band_bottom [lindex $channels 0 1]
  set band_top [lindex $channels 1 0]
  if {[llength $channels] != 2} {
    fail top_utilization "[llength $channels] blockages span the die, expected the two pin channels that bound the band"
  } else {
    set clip {}
    set halo_default [expr {round($macro_halo_um * $dbu)}]
    set holes {}
    foreach inst [$top_block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        lappend holes [list [expr {[$box xMin] - $halo_default}] [expr {[$box yMin] - $halo_default}] \
          [expr {[$box xMax] + $halo_default}] [expr {[$box yMax] + $halo_default}]]
      } else {
        lappend holes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
    foreach blockage [$top_block getBlockages] {
      set box [$blockage getBBox]
      lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      set x0 [expr {max($x0, [$die xMin])}]
      set x1 [expr {min($x1, [$die xMax])}]
      set y0 [expr {max($y0, $band_bottom)}]
      set y1 [expr {min($y1, $band_top)}]
      if {$x0 < $x1 && $y0 < $y1} {
        lappend clip [list $x0 $y0 $x1 $y1]
      }
    }
    set band_area [expr {(double([$die dx]) * ($band_top - $band_bottom) - [rectangle_area $clip]) / $dbu / $dbu}]
    set utilization [expr {100 * $top_cell_area / $band_area}]
    set lowest [expr {$top_utilization_target - $top_utilization_tolerance}]
    judge [expr {$band_area <= 0 || $utilization > $top_utilization_target || $utilization < $lowest}] top_utilization \
      [format "%.2f %% (%.0f um2 of cells over a band of %.0f um2, y %.2f to %.2f um, halo %.1f um), target %.1f %%, pass from %.1f %%" \
        $utilization $top_cell_area $band_area [microns $top_block $band_bottom] [microns $top_block $band_top] \
        $macro_halo_um $top_utilization_target $lowest] {}
  }
}

# HOLD BUFFERS
# Hold buffers are the cells that the hold repair added, found by its instance names. A delay
# cell under any other name means the names do not find them all.
proc hold_check {name cell_area hold_area hold_cells unnamed} {
  global hold_limit hold_pattern
  set share [expr {$cell_area > 0 ? 100 * $hold_area / $cell_area : 0}]
  set details {}
  if {$unnamed > 0} {
    lappend details "$unnamed delay cells are not named as hold buffers ($hold_pattern)"
  }
  judge [expr {$cell_area == 0 || $share >= $hold_limit || $unnamed > 0}] $name \
    [format "%.2f %% (%d cells, %.0f um2 of %.0f um2), limit %.1f %%" $share $hold_cells $hold_area $cell_area $hold_limit] \
    $details
}

if {$tile_block eq ""} {
  fail tile_hold "cannot run without the tile database"
} else {
  hold_check tile_hold $tile_cell_area $tile_hold_area $tile_hold_cells $tile_unnamed
}
if {$top_block eq ""} {
  fail top_hold "cannot run without the top database"
} else {
  hold_check top_hold $top_cell_area $top_hold_area $top_hold_cells $top_unnamed
}
if {$tile_block eq "" || $top_block eq ""} {
  fail block_hold "cannot run without both databases"
} else {
  set copies [llength $tiles]
  hold_check block_hold [expr {$copies * $tile_cell_area + $top_cell_area}] \
    [expr {$copies * $tile_hold_area + $top_hold_area}] [expr {$copies * $tile_hold_cells + $top_hold_cells}] \
    [expr {$copies * $tile_unnamed + $top_unnamed}]
}

puts "$checks checks, $failures failed"
if {$failures > 0} {
  puts "PHYSICAL FAIL"
  exit 1
}
puts "PHYSICAL PASS"
