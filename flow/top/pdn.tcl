source flow/top/load.tcl
top_load $::env(TOP_BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
# The memories' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Metal1 rails, TopMetal1 stripes down to them, and TopMetal2 straps across the whole block. The
# straps run east to west over the tiles too and are fed at both ends. The first pair (VSS from the
# die's edge, VDD 2 um above it) lies in the south margin under the tiles, where the TopMetal1
# stripes end 1.64 um short of the tiles. The offset counts from the core, which starts one row up.
set strap_width 2.8
set strap_pitch 20.0
set strap_offset [expr {$strap_width / 2 - [[$block getCoreArea] yMin] / double($dbu)}]

# The TopMetal1 stripes keep the tiles' strap pitch and run midway between the tiles' own straps, so
# that the short stripes in the south margin keep clear of the tiles' supply pins. The tiles stand
# at a pitch that is no multiple of the strap pitch, so each tile's straps have their own phase.
set tile_master [[lindex [top_instances_of dpp_tile] 0] getMaster]
set power_straps {}
foreach mpin [[$tile_master findMTerm VDD] getMPins] {
  foreach shape [$mpin getGeometry] {
    lappend power_straps [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
  }
}
set power_straps [lsort -real $power_straps]
set stripe_pitch [expr {[lindex $power_straps 1] - [lindex $power_straps 0]}]
set tile_phases {}
foreach tile [top_instances_of dpp_tile] {
  set tile_x [lindex [$tile getOrigin] 0]
  foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
          set centre [expr {($tile_x + ([$shape xMin] + [$shape xMax]) / 2.0) / $dbu}]
          lappend tile_phases [expr {fmod($centre, $stripe_pitch)}]
        }
      }
    }
  }
}
set stripe_offset 0.0
set best_clearance -1.0
for {set candidate 0.0} {$candidate < $stripe_pitch / 2} {set candidate [expr {$candidate + 0.48}]} {
  set clearance $stripe_pitch
  foreach phase $tile_phases {
    foreach centre [list [expr {$candidate + 1.1}] [expr {$candidate + 1.1 + $stripe_pitch / 2}]] {
      set distance [expr {abs(fmod($centre - $phase + 1.5 * $stripe_pitch, $stripe_pitch) - $stripe_pitch / 2)}]
      set clearance [expr {min($clearance, $stripe_pitch / 2 - $distance)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set stripe_offset $candidate
  }
}
puts [format "TopMetal1 stripes at pitch %.2f um and offset %.2f um, %.2f um from the nearest tile strap" \
  $stripe_pitch $stripe_offset $best_clearance]

define_pdn_grid -name cells -voltage_domains CORE
add_pdn_stripe -grid cells -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid cells -layer TopMetal1 -width 2.2 -pitch $stripe_pitch -offset $stripe_offset -extend_to_boundary
add_pdn_stripe -grid cells -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing 2.0 -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid cells -layers {Metal1 TopMetal1}
add_pdn_connect -grid cells -layers {TopMetal1 TopMetal2}

# MEMORY GRID
# The memories' supply pins run upright on Metal4. Metal5 stripes cross them, over both the
# periphery and the array, and the cell grid's TopMetal1 stripes, which run over the memories,
# take the Metal5 stripes up to the straps. The Metal5 stripes are sparse, because Metal5 over the
# memories is the main east-west signal layer at the east end of the block. Run r10's memory grid
# had TopMetal1 stripes of its own, on the memory's pitch, and one of them stood 0.92 um from a
# cell grid stripe, against the 1.64 um of TM1.b.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# TILE GRID
# Each tile's supply pins are its own TopMetal1 straps; the top's straps join them from above.
define_pdn_grid -name tiles -macro -cells dpp_tile -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# OUTLINE
# Stripes extended to the boundary end on their own pitch, up to a track beyond the die: cut them
# back to the outline.
set die [$block getDieArea]
foreach name {VDD VSS} {
  set wire [lindex [[$block findNet $name] getSWires] 0]
  foreach shape [$wire getWires] {
    if {[$shape xMin] >= [$die xMin] && [$shape yMin] >= [$die yMin] && [$shape xMax] <= [$die xMax] && [$shape yMax] <= [$die yMax]} {
      continue
    }
    if {[$shape isVia]} {
      error "a $name via lies outside the die at [$shape xMin] [$shape yMin]"
    }
    set layer [$shape getTechLayer]
    set box [list [expr {max([$shape xMin], [$die xMin])}] [expr {max([$shape yMin], [$die yMin])}] \
      [expr {min([$shape xMax], [$die xMax])}] [expr {min([$shape yMax], [$die yMax])}]]
    set type [$shape getWireShapeType]
    odb::dbSBox_destroy $shape
    odb::dbSBox_create $wire $layer {*}$box $type
  }
}

# LINKS BETWEEN THE STRAPS
# Over the tiles the straps meet only the tiles' own supply pins, so a pair of TopMetal1 links in
# each tile channel and in the west and east margins ties the straps over the tiles to those of the
# south margin and the north strip. Each link keeps 1.64 um (the TopMetal1 spacing) from the tiles
# and from the other supply's stripes.
set link_width 2.2
set link_spacing 1.64
set top_via [$block findVia via6_7_2200_2800_1_1_1960_1960]
if {$top_via eq "NULL"} {
  error "the grid has no TopMetal1 to TopMetal2 via to reuse for the links"
}
set tiles [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} \
  [top_instances_of dpp_tile]]
set gaps {}
set previous_right [$die xMin]
foreach tile $tiles {
  lappend gaps [list $previous_right [[$tile getBBox] xMin]]
  set previous_right [[$tile getBBox] xMax]
}
lappend gaps [list $previous_right [$die xMax]]

set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set width [expr {round($link_width * $dbu)}]
set spacing [expr {round($link_spacing * $dbu)}]
set links {}
foreach gap $gaps {
  lassign $gap left right
  set left [expr {$left == [$die xMin] ? $left : $left + $spacing}]
  set right [expr {$right == [$die xMax] ? $right : $right - $spacing}]
  set x $left
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [lindex [$net getSWires] 0]
    # A stripe of the same supply already in the gap is extended; otherwise the link steps past
    # the other supply's stripes.
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $topmetal1 && [$shape xMin] >= $left && [$shape xMax] <= $right} {
        set x [$shape xMin]
      }
    }
    set other_wire [lindex [[$block findNet [expr {$name eq "VDD" ? "VSS" : "VDD"}]] getSWires] 0]
    set moved 1
    while {$moved} {
      set moved 0
      foreach shape [$other_wire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $topmetal1} {
          continue
        }
        if {[$shape xMax] + $spacing > $x && [$shape xMin] - $spacing < $x + $width} {
          set x [expr {[$shape xMax] + $spacing}]
          set moved 1
        }
      }
    }
    if {$x + $width > $right} {
      puts [format "no room for a %s link between %.2f and %.2f um" $name [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
      continue
    }
    odb::dbSBox_create $wire $topmetal1 $x [$die yMin] [expr {$x + $width}] [$die yMax] STRIPE
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $topmetal2 && [$shape xMin] <= $x && [$shape xMax] >= $x + $width} {
        odb::dbSBox_create $wire $top_via [expr {$x + $width / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}] STRIPE
      }
    }
    dict incr links $name
    set x [expr {$x + $width + $spacing}]
  }
}
foreach name {VDD VSS} {
  if {![dict exists $links $name]} {
    error "no TopMetal1 link for $name in any tile channel or margin"
  }
}
puts "supply links in the tile channels and margins: $links"

# SUPPLY PINS
# Supply enters only at the ends of the TopMetal2 straps on the west and east edges.
set pin_length [expr {round(4.0 * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
  }
  $port setIoType INOUT
  $port setSigType [$net getSigType]
  set ends 0
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      foreach {edge x0 x1} [list west [$die xMin] [expr {[$die xMin] + $pin_length}] \
          east [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        if {[$shape xMin] <= $x0 && [$shape xMax] >= $x1} {
          set pin [odb::dbBPin_create $port]
          odb::dbBox_create $pin [$shape getTechLayer] $x0 [$shape yMin] $x1 [$shape yMax]
          $pin setPlacementStatus FIRM
          incr ends
        }
      }
    }
  }
  puts "supply $name: $ends strap ends on the west and east edges"
  if {$ends == 0} {
    error "supply $name has no strap ends on the edges"
  }
}

write_db $::env(TOP_BUILD)/3_pdn.odb
