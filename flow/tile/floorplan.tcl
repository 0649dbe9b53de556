source flow/tile/load.tcl
tile_load 1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS AND TIES
# The tie cells are spread before the buffers go, because one tie can drive several buffers.
repair_tie_fanout -separation 0 [tile_lib_pin sg13g2_tielo L_LO]
repair_tie_fanout -separation 0 [tile_lib_pin sg13g2_tiehi L_HI]
if {$::env(REMOVE_ABC_BUFFERS)} {
  # The buffers between an input and an output port are the feedthrough's own drivers and stay.
  set feedthrough {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach source [[$input getNet] getBTerms] {
          if {[$source getIoType] eq "INPUT"} {
            lappend feedthrough [$inst getName]
          }
        }
      }
    }
  }
  set_dont_touch [get_cells $feedthrough]
  remove_buffers
  unset_dont_touch [get_cells $feedthrough]
  puts "kept [llength $feedthrough] feedthrough buffers"
}

# AREA AFTER SCAN
# Each flop is counted at the size of its scan twin, which the scan stage puts in its place.
set synth_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set synth_area [expr {$synth_area + $area}]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] {sg13g2_sd}]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set scan_area [expr {$scan_area + $area}]
}

# OUTLINE
# The core holds the scan netlist with room for the clock tree and repair, at the target
# utilization. It is about square, but never narrower than the line buffer pitch allows.
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} {
      set site $candidate
    }
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set x_pitch 0.48
set y_pitch 0.42

if {[info exists ::env(TILE_CORE_AREA)] && $::env(TILE_CORE_AREA) ne ""} {
  set core_target $::env(TILE_CORE_AREA)
} else {
  set core_target [expr {$scan_area * $::env(TILE_GROWTH) / $::env(TILE_UTILIZATION)}]
}
set margin_x [expr {ceil($::env(CORE_MARGIN) / $x_pitch) * $x_pitch}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {max(sqrt($core_target), $::env(TILE_MIN_WIDTH) - 2 * $margin_x)}]
set core_width [expr {ceil($core_width / $x_pitch) * $x_pitch}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(PLACE_SITE)

# TRACKS
# Signal layers share one grid with the cells' pins, so that the tile origin and pitch can be
# chosen on every pin layer's tracks at once.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PINS
set vertical_layer $::env(PIN_LAYER_VERTICAL)
set horizontal_layer $::env(PIN_LAYER_HORIZONTAL)
set pin_width 0.2
set pin_length 0.8

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc place_row {names edge start end} {
  global die_width die_height x_pitch vertical_layer pin_width pin_length
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set step [expr {($end - $start) / [llength $names]}]
  set places {}
  set index 0
  foreach name $names {
    set x [snap [expr {$start + ($index + 0.5) * $step}] $x_pitch]
    place_pin -pin_name $name -layer $vertical_layer -location [list $x $y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    lappend places $x
    incr index
  }
  return $places
}

# South edge: the samples in lane order, LSB first, then the feedthrough's south ends.
set adc [port_names adc_data*]
place_row $adc south [expr {0.05 * $die_width}] [expr {0.65 * $die_width}]
set feedthrough_south [concat [port_names ft_down_out*] [port_names ft_up_in]]
set feedthrough_north [concat [port_names ft_down_in*] [port_names ft_up_out]]
set feedthrough_x [place_row $feedthrough_south south [expr {0.72 * $die_width}] [expr {0.95 * $die_width}]]

# Each feedthrough pin's north end lies straight above its south end.
foreach name $feedthrough_north x $feedthrough_x {
  place_pin -pin_name $name -layer $vertical_layer -location [list $x $die_height] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}

# West and east edges: the neighbour words around mid-height. An east pin sits on the track of
# its west partner, so that tile t's east output meets tile t+1's west input on one track.
set neighbour_pitch [expr {6 * $y_pitch}]
set neighbour_bits [llength [port_names nbr_w_in*]]
set neighbour_base [snap [expr {($die_height - 2 * $neighbour_bits * $neighbour_pitch) / 2}] $y_pitch]
for {set bit 0} {$bit < $neighbour_bits} {incr bit} {
  set y_in [expr {$neighbour_base + 2 * $bit * $neighbour_pitch}]
  set y_out [expr {$y_in + $neighbour_pitch}]
  foreach {name x y} [list \
      nbr_w_in\[$bit\] 0.0 $y_in nbr_e_out\[$bit\] $die_width $y_in \
      nbr_w_out\[$bit\] 0.0 $y_out nbr_e_in\[$bit\] $die_width $y_out] {
    place_pin -pin_name $name -layer $horizontal_layer -location [list $x $y] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  }
}

# North edge: the clock at the middle, every other port spread over the span west of the
# feedthrough, leaving a few tracks free on each side of the clock.
set clock_x [snap [expr {$die_width / 2}] $x_pitch]
place_pin -pin_name clk -layer $vertical_layer -location [list $clock_x $die_height] \
  -pin_size [list $pin_width $pin_length] -force_to_die_boundary

set placed [concat $adc $feedthrough_south $feedthrough_north [port_names nbr_*] clk]
set north {}
foreach name [port_names *] {
  if {$name ni $placed} {
    lappend north $name
  }
}
set north_start [expr {0.03 * $die_width}]
set north_end [expr {0.69 * $die_width}]
set clock_gap [expr {8 * $x_pitch}]
set west_share [expr {($clock_x - $clock_gap - $north_start) / ($north_end - $north_start - 2 * $clock_gap)}]
set west_count [expr {int(round([llength $north] * $west_share))}]
place_row [lrange $north 0 [expr {$west_count - 1}]] north $north_start [expr {$clock_x - $clock_gap}]
place_row [lrange $north $west_count end] north [expr {$clock_x + $clock_gap}] $north_end

# REPORT
set lines {}
lappend lines [format "cells after synthesis     %d (%d flops)" [llength [$block getInsts]] $flops]
lappend lines [format "area after synthesis      %.0f um2" $synth_area]
lappend lines [format "area after scan           %.0f um2" $scan_area]
lappend lines [format "core target               %.0f um2 (growth %.2f, utilization %.2f)" \
  $core_target $::env(TILE_GROWTH) $::env(TILE_UTILIZATION)]
lappend lines [format "core                      %.2f x %.2f um = %.0f um2" \
  $core_width $core_height [expr {$core_width * $core_height}]]
lappend lines [format "die                       %.2f x %.2f um" $die_width $die_height]
lappend lines [format "margins                   %.2f um (x), %.2f um (y)" $margin_x $margin_y]
lappend lines [format "utilization after scan    %.1f %%" [expr {100 * $scan_area / ($core_width * $core_height)}]]
puts [join $lines \n]
set report [open $::env(TILE_BUILD)/reports/floorplan.txt w]
puts $report [join $lines \n]
close $report

write_db $::env(TILE_BUILD)/2_1_floorplan.odb
