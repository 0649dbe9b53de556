# Usage: CHECK_DATABASE=placed.odb CHECK_TARGETS=targets.tcl CHECK_CONFIG=config.mk \
#   openroad -no_init -exit flow/check_targets.tcl
# The targets file is a list of the commands below with the level's own figures and names.

set failures 0
set checks 0

proc fail {message} {
  global failures checks
  puts "FAIL  $message"
  incr failures
  incr checks
}

proc pass {message} {
  global checks
  puts "pass  $message"
  incr checks
}

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Ports by pattern, bus bits in ascending order.
proc ports {pattern} {
  global block
  set found {}
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      lappend found $port
    }
  }
  return [lsort -command compare_bits $found]
}

# The bits of a bus, or the scalar port, of this exact name.
proc bus {name} {
  global block
  set found {}
  foreach port [$block getBTerms] {
    if {[regsub {\[\d+\]$} [$port getName] ""] eq $name} {
      lappend found $port
    }
  }
  return [lsort -command compare_bits $found]
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

proc compare_bits {a b} {
  set name_a [regsub {\[\d+\]$} [$a getName] ""]
  set name_b [regsub {\[\d+\]$} [$b getName] ""]
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {[bit_of [$a getName]] - [bit_of [$b getName]]}]
}

# The box of a port's first pin shape, or an empty list when it has none.
proc pin_box {port} {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return {}
}

proc edge_of {box} {
  global die
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SETTINGS
set config_text ""
if {[info exists ::env(CHECK_CONFIG)]} {
  set channel [open $::env(CHECK_CONFIG)]
  set config_text [read $channel]
  close $channel
}

proc setting {name expected} {
  global config_text
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $config_text -> value]} {
    fail "setting $name is not in the flow's configuration"
  } elseif {$value ne $expected} {
    fail "setting $name is '$value', expected '$expected'"
  } else {
    pass "setting $name = $value"
  }
}

# UTILIZATION
# Standard cells over the core less macros and their halos. The placed figure must lie at or
# below the target and at most the tolerance below the target divided by the expected growth.
proc utilization {target_pct args} {
  global block core dbu
  set options [dict merge {-growth 1.0 -tolerance 5.0} $args]
  set cell_area 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set width [expr {[$box getDX] + ($halo eq "NULL" ? 0 : [$halo xMin] + [$halo xMax])}]
      set height [expr {[$box getDY] + ($halo eq "NULL" ? 0 : [$halo yMin] + [$halo yMax])}]
      set blocked [expr {$blocked + double($width) * $height / $dbu / $dbu}]
    } else {
      set cell_area [expr {$cell_area + [area_of $master]}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $blocked}]
  set placed [expr {100 * $cell_area / $core_area}]
  set lowest [expr {$target_pct / [dict get $options -growth] - [dict get $options -tolerance]}]
  set message [format "utilization %.1f %% placed (%.0f um2 of %.0f um2), target %.1f %%, expected %.1f %% before the tree and repair" \
    $placed $cell_area $core_area $target_pct [expr {$target_pct / [dict get $options -growth]}]]
  if {$placed > $target_pct || $placed < $lowest} {
    fail $message
  } else {
    pass $message
  }
}

# PINS
# Every port matching one of the patterns lies on the edge; with -order ascending, each bus
# runs west to east (or south to north) in bit order.
proc pins_on_edge {edge patterns args} {
  set order [expr {[dict exists $args -order] ? [dict get $args -order] : "any"}]
  set matched 0
  foreach pattern $patterns {
    set previous ""
    set bus ""
    foreach port [ports $pattern] {
      incr matched
      set box [pin_box $port]
      if {$box eq ""} {
        fail "[$port getName] has no pin shape"
        continue
      }
      set side [edge_of $box]
      if {$side ne $edge} {
        fail "[$port getName] is on the $side edge, expected $edge"
        continue
      }
      if {$order eq "ascending"} {
        set position [expr {$edge in {south north} ? [centre_x $box] : [centre_y $box]}]
        set name [regsub {\[\d+\]$} [$port getName] ""]
        if {$name eq $bus && $previous ne "" && $position <= $previous} {
          fail "[$port getName] is out of order on the $edge edge"
        }
        set bus $name
        set previous $position
      }
    }
  }
  if {$matched == 0} {
    fail "no port matches $patterns"
  } else {
    pass "$matched ports of $patterns on the $edge edge ([expr {$order eq "ascending" ? "ascending" : "order free"}])"
  }
}

proc pin_at_middle {name edge {tolerance_um 5.0}} {
  global die dbu
  set port [lindex [ports $name] 0]
  if {$port eq ""} {
    fail "no port $name"
    return
  }
  set box [pin_box $port]
  set side [edge_of $box]
  if {$edge in {south north}} {
    set offset [microns [expr {[centre_x $box] - ([$die xMin] + [$die xMax]) / 2}]]
  } else {
    set offset [microns [expr {[centre_y $box] - ([$die yMin] + [$die yMax]) / 2}]]
  }
  set message [format "%s on the %s edge, %.2f um from its middle" $name $side $offset]
  if {$side ne $edge || abs($offset) > $tolerance_um} {
    fail $message
  } else {
    pass $message
  }
}

# Each bit of the first bus sits at the same x (or y) as the same bit of the second.
proc matched {axis first second} {
  global block
  set pairs 0
  foreach port [bus $first] {
    set partner [$block findBTerm [regsub {^[^\[]*} [$port getName] $second]]
    if {$partner eq "NULL"} {
      fail "[$port getName] has no partner in $second"
      continue
    }
    set box [pin_box $port]
    set partner_box [pin_box $partner]
    set here [expr {$axis eq "x" ? [centre_x $box] : [centre_y $box]}]
    set there [expr {$axis eq "x" ? [centre_x $partner_box] : [centre_y $partner_box]}]
    if {$here != $there} {
      fail [format "%s and %s differ by %.3f um in %s" [$port getName] [$partner getName] [microns [expr {$here - $there}]] $axis]
    }
    incr pairs
  }
  if {$pairs == 0} {
    fail "no port matches $first"
  } else {
    pass "$pairs pins of $first at the $axis of $second"
  }
}

# LAYERS AND TRACKS
# Signal pins lie on the layers between the two named, centred on a track of their layer.
proc signal_pins {lowest highest} {
  global block tech
  set low [[$tech findLayer $lowest] getRoutingLevel]
  set high [[$tech findLayer $highest] getRoutingLevel]
  set count 0
  set bad 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set level [$layer getRoutingLevel]
        incr count
        if {$level < $low || $level > $high} {
          fail "[$port getName] has a pin on [$layer getName], outside $lowest to $highest"
          incr bad
          continue
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          fail "[$layer getName] has no tracks"
          incr bad
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          set on_track [expr {[centre_x $box] in [$grid getGridX]}]
        } else {
          set on_track [expr {[centre_y $box] in [$grid getGridY]}]
        }
        if {!$on_track} {
          fail "[$port getName] is off the [$layer getName] tracks"
          incr bad
        }
      }
    }
  }
  if {$bad == 0} {
    pass "$count signal pin shapes on $lowest to $highest, each on a track"
  }
}

proc supply_pins {layer nets} {
  global block
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "no supply net $name"
      continue
    }
    set shapes 0
    set wrong {}
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          incr shapes
          if {[[$box getTechLayer] getName] ne $layer} {
            lappend wrong [[$box getTechLayer] getName]
          }
        }
      }
    }
    if {$shapes == 0} {
      fail "supply net $name has no pins"
    } elseif {[llength $wrong] > 0} {
      fail "supply net $name has pins on [lsort -unique $wrong], expected $layer"
    } else {
      pass "supply net $name has $shapes pin shapes, all on $layer"
    }
  }
}

# MACROS AND KEEP-OUTS
# Each macro matching a pattern is placed inside the core, on the manufacturing grid, in one of
# the allowed orientations, with at least the given halo, and overlaps no other macro.
proc macros {count args} {
  global block core tech
  set options [dict merge {-orientations {R0 MX MY R180} -halo_um 0.0} $args]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    fail "[llength $found] macros, expected $count"
  } else {
    pass "$count macros"
  }
  foreach inst $found {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      fail "macro $name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni [dict get $options -orientations]} {
      fail "macro $name is in [$inst getOrient], expected one of [dict get $options -orientations]"
    }
    set halo [$inst getHalo]
    set least [expr {$halo eq "NULL" ? 0 : min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    if {[microns $least] < [dict get $options -halo_um]} {
      fail [format "macro %s has a halo of %.1f um, expected %.1f" $name [microns $least] [dict get $options -halo_um]]
    }
    # A dbBox has no overlap method, so the boxes are compared by their edges. Macros that only
    # touch do not overlap.
    foreach other $found {
      set other_box [$other getBBox]
      if {$other ne $inst && [string compare $name [$other getName]] < 0 \
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
}

proc keepouts {count} {
  global block
  set found [llength [$block getBlockages]]
  if {$found != $count} {
    fail "$found placement blockages, expected $count"
  } else {
    pass "$found placement blockages"
  }
}

# SCAN
# Each chain runs from its scan input port through the scan data pins of flops, with only
# buffers between, to its scan output port. Every scan flop is on exactly one chain, every flop
# but those listed is a scan flop, and every scan enable pin is driven from the enable port.
proc buffer_like {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc forward {net visited_var} {
  upvar $visited_var visited
  set reached {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_like $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![info exists visited([[$output getNet] getName])]} {
          set visited([[$output getNet] getName]) 1
          lappend reached {*}[forward [$output getNet] visited]
        }
      }
    } else {
      lappend reached [list iterm $iterm]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend reached [list port $port]
    }
  }
  return $reached
}

proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [buffer_like [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc scan_chains {count args} {
  global block
  set options [dict merge {-scan_in scan_in -scan_out scan_out -enable scan_en -data_pin SCD -enable_pin SCE \
    -output_pin Q -non_scan {} -ignore {sg13g2_slgcp_*}} $args]
  set data_pin [dict get $options -data_pin]

  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set ignored 0
    foreach pattern [concat [dict get $options -ignore] [dict get $options -non_scan]] {
      if {[string match $pattern [$master getName]] || [string match $pattern [$inst getName]]} {
        set ignored 1
      }
    }
    if {[$master findMTerm $data_pin] ne "NULL"} {
      lappend scan_flops $inst
    } elseif {[$master isSequential] && !$ignored} {
      lappend plain_flops $inst
    }
  }
  if {[llength $plain_flops] > 0} {
    fail "[llength $plain_flops] flops are not scan flops, such as [[lindex $plain_flops 0] getName]"
  } else {
    pass "every flop but those listed is a scan flop ([llength $scan_flops])"
  }

  set wrong_enable 0
  foreach inst $scan_flops {
    set enable [$inst findITerm [dict get $options -enable_pin]]
    if {[source_port [$enable getNet]] ne [dict get $options -enable]} {
      incr wrong_enable
    }
  }
  if {$wrong_enable > 0} {
    fail "$wrong_enable scan flops have their enable from elsewhere than [dict get $options -enable]"
  } else {
    pass "every scan enable pin is driven from [dict get $options -enable]"
  }

  array set on_chain {}
  set chains 0
  foreach scan_in [bus [dict get $options -scan_in]] {
    set bit [bit_of [$scan_in getName]]
    set expected_out "[dict get $options -scan_out]\[$bit\]"
    set net [$scan_in getNet]
    set length 0
    set ended ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      array unset visited
      set flops {}
      set outputs {}
      foreach item [forward $net visited] {
        lassign $item kind object
        if {$kind eq "port"} {
          lappend outputs [$object getName]
        } elseif {[[$object getMTerm] getName] eq $data_pin} {
          lappend flops [$object getInst]
        }
      }
      if {[llength $flops] > 1} {
        fail "chain from [$scan_in getName] splits into [llength $flops] scan inputs after $length flops"
        set ended split
        break
      }
      if {[llength $flops] == 0} {
        set ended [lindex $outputs 0]
        break
      }
      set inst [lindex $flops 0]
      if {[info exists on_chain([$inst getName])]} {
        fail "[$inst getName] is on more than one chain or on a loop"
        set ended loop
        break
      }
      set on_chain([$inst getName]) [$scan_in getName]
      incr length
      set net [[$inst findITerm [dict get $options -output_pin]] getNet]
    }
    if {$ended ne $expected_out} {
      fail "chain from [$scan_in getName] ends at '$ended' after $length flops, expected $expected_out"
    } elseif {$length == 0} {
      fail "chain from [$scan_in getName] holds no flop"
    } else {
      pass "chain [$scan_in getName] to $expected_out holds $length flops"
      incr chains
    }
  }
  if {$chains != $count} {
    fail "$chains complete chains, expected $count"
  } else {
    pass "$count chains"
  }
  set missing [expr {[llength $scan_flops] - [array size on_chain]}]
  if {$missing > 0} {
    fail "$missing scan flops are on no chain"
  } else {
    pass "every scan flop is on a chain"
  }
}

source $::env(CHECK_TARGETS)

puts "$checks checks, $failures failed"
if {$failures > 0} {
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
