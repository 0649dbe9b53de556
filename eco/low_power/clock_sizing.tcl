# CLOCK BUFFER SIZING
# The tree builder gives every buffer the trunk's drive. Level by level, leaves first, each buffer
# takes the smallest size whose registers still see the clock by the latest allowed arrival at both
# corners and whose output slew stays within the limit; a buffer that fails steps back up one size
# at a time. The buffers that the clock reaches without a gate go first, because they switch on
# every cycle. The area given up is capped, so that the tile stays inside its utilization window.

proc tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match delaybuf_* $name] || [string match clkload* $name]}]
}

proc clock_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc tree_loads {inst} {
  set loads {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
  }
  return $loads
}

# Register clock pins below a tree cell, through buffers and clock gates.
proc clock_sinks_below {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach load [tree_loads $current] {
      set next [$load getInst]
      if {[tree_buffer $next] || [clock_gate $next]} {
        lappend queue $next
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend sinks [get_pins [$next getName]/CLK]
      }
    }
  }
  return $sinks
}

# Height of each tree buffer above its registers, 1 for a leaf, counted through clock gates.
proc tree_heights {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[tree_buffer $inst]} {
      lappend buffers $inst
    }
  }
  set heights {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $buffers {
      set below {}
      foreach load [tree_loads $inst] {
        set next [$load getInst]
        if {[tree_buffer $next]} {
          lappend below $next
        } elseif {[clock_gate $next]} {
          foreach gated [tree_loads $next] {
            if {[tree_buffer [$gated getInst]]} {
              lappend below [$gated getInst]
            }
          }
        }
      }
      set height 1
      set known 1
      foreach next $below {
        if {![dict exists $heights $next]} {
          set known 0
          break
        }
        set height [expr {max($height, [dict get $heights $next] + 1)}]
      }
      if {$known && (![dict exists $heights $inst] || [dict get $heights $inst] != $height)} {
        dict set heights $inst $height
        set changed 1
      }
    }
  }
  return $heights
}

# Tree buffers that the clock port reaches through buffers alone.
proc ungated_buffers {} {
  set queue {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getName] ne "clk"} continue
    foreach load [[$port getNet] getITerms] {
      if {[$load isInputSignal] && [tree_buffer [$load getInst]]} {
        lappend queue [$load getInst]
      }
    }
  }
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $found $current]} continue
    dict set found $current 1
    foreach load [tree_loads $current] {
      if {[tree_buffer [$load getInst]]} {
        lappend queue [$load getInst]
      }
    }
  }
  return [dict keys $found]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Latest mean arrival over the pins, in seconds, as {slow fast}.
proc latest_arrival {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk]} continue
    set slow [expr {max($slow, [dict get $found clk slow])}]
    set fast [expr {max($fast, [dict get $found clk fast])}]
  }
  return [list $slow $fast]
}

# Sizes the tree buffers of one part of the tree (ungated or gated). The parasitics are estimated
# afresh after every change, because a resized cell's nets lose their wire load until then, and
# the arrivals are brought up to date before they are read.
proc size_clock_buffers {part latest_slow latest_fast max_slew skip_pins sizes area_budget} {
  set ungated [ungated_buffers]
  set levels {}
  dict for {inst height} [tree_heights] {
    if {[lsearch $sizes [[$inst getMaster] getName]] < 0} continue
    if {($part eq "ungated") != ($inst in $ungated)} continue
    dict lappend levels $height $inst
  }
  set resized 0
  set removed 0.0
  foreach height [lsort -integer [dict keys $levels]] {
    set trying {}
    set originals {}
    foreach inst [dict get $levels $height] {
      set sinks [clock_sinks_below $inst]
      set held 0
      foreach pin $sinks {
        if {[get_full_name $pin] in $skip_pins} {
          set held 1
          break
        }
      }
      if {$held || ![llength $sinks]} continue
      set original [[$inst getMaster] getName]
      dict set originals $inst $original
      dict set trying $inst [list 0 [lsearch $sizes $original] $sinks]
      replace_cell [$inst getName] [lindex $sizes 0]
    }
    while {[dict size $trying]} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set next {}
      dict for {inst entry} $trying {
        lassign $entry index original sinks
        lassign [latest_arrival $sinks] slow fast
        set slew [get_property [get_pins [$inst getName]/X] slew_max]
        if {($slow <= $latest_slow && $fast <= $latest_fast && $slew <= $max_slew) || $index >= $original} continue
        incr index
        replace_cell [$inst getName] [lindex $sizes $index]
        dict set next $inst [list $index $original $sinks]
      }
      set trying $next
    }

    # AREA CAP
    # Over the cap, the level's resized buffers go back to their own size, those with the latest
    # registers first.
    set changed {}
    set level_removed 0.0
    sta::worst_slack_cmd max
    dict for {inst original} $originals {
      set now [[$inst getMaster] getName]
      if {$now eq $original} continue
      set saved [expr {[master_area $original] - [master_area $now]}]
      set level_removed [expr {$level_removed + $saved}]
      lappend changed [list [lindex [latest_arrival [clock_sinks_below $inst]] 0] $inst $original $saved]
    }
    set capped [expr {$removed + $level_removed > $area_budget}]
    foreach item [lsort -real -decreasing -index 0 $changed] {
      if {$removed + $level_removed <= $area_budget} break
      lassign $item latest inst original saved
      replace_cell [$inst getName] $original
      set level_removed [expr {$level_removed - $saved}]
    }
    estimate_parasitics -placement
    set removed [expr {$removed + $level_removed}]
    foreach item $changed {
      if {[[[lindex $item 1] getMaster] getName] ne [lindex $item 2]} {
        incr resized
      }
    }
    puts [format "clock sizing, %s part, level %d: %d buffers, %d resized so far, %.0f um2 given up" \
      $part $height [llength [dict get $levels $height]] $resized $removed]
    if {$capped} break
  }
  return [list $resized $removed]
}

# DELAY BUFFERS
# The tree builder brings the clock gates' pins level with the registers' leaves through chains of
# delay buffers, and each gated register then sees the gate's own subtree on top. A delay buffer is
# taken out, the latest first, where all of its registers stay at or after the floor at the slow
# corner, counting the buffers already chosen above them. All go in one step, because the timer
# does not outlive a removal inside the tree.
proc remove_delay_buffers {floor_slow} {
  sta::worst_slack_cmd max
  set order {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set sinks {}
    foreach pin [clock_sinks_below $inst] {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $found clk]} {
        dict set sinks [get_full_name $pin] [dict get $found clk slow]
      }
    }
    if {![dict size $sinks]} continue
    set delay [expr {([get_property [get_pins [$inst getName]/X] arrival_max_rise] \
      - [get_property [get_pins [$inst getName]/A] arrival_max_rise]) * 1e-9}]
    lappend order [list [tcl::mathfunc::max {*}[dict values $sinks]] [$inst getName] $delay $sinks]
  }
  set shift {}
  set chosen {}
  foreach item [lsort -real -decreasing -index 0 $order] {
    lassign $item latest name delay sinks
    set fits 1
    dict for {pin arrival} $sinks {
      set moved [expr {[dict exists $shift $pin] ? [dict get $shift $pin] : 0.0}]
      if {$arrival - $moved - $delay < $floor_slow} {
        set fits 0
        break
      }
    }
    if {!$fits} continue
    lappend chosen $name
    dict for {pin arrival} $sinks {
      dict set shift $pin [expr {([dict exists $shift $pin] ? [dict get $shift $pin] : 0.0) + $delay}]
    }
  }
  # remove_buffers without instances takes out every buffer of the design, so the count is checked.
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  if {[llength $chosen]} {
    remove_buffers {*}$chosen
  }
  if {[llength [$block getInsts]] != $before - [llength $chosen]} {
    error "delay buffers: [llength $chosen] chosen, [expr {$before - [llength [$block getInsts]]}] removed"
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [llength $chosen]
}
