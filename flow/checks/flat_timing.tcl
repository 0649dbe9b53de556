set started [clock seconds]
set failures 0
set lines {}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc note {text} {
  lappend ::lines $text
  puts $text
}

proc verdict {passed text} {
  if {$passed} {
    note "PASS  $text"
  } else {
    note "FAIL  $text"
    incr ::failures
  }
}

# Runs one check. A check that stops with an error fails with the error as its text.
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    verdict 0 "$name: cannot run: $message"
  }
}

proc name {object} {
  return [sta::get_full_name $object]
}

# SETTINGS
set corner [setting FLAT_CORNER ""]
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  puts "FAIL  flat timing: FLAT_CORNER must be slow or fast, not '$corner'"
  exit 1
}
lassign [dict get $corners $corner] cell_corner memory_corner

set output [setting FLAT_OUT build/flat]
file mkdir $output
set report_file [file join $output flat_timing_$corner.rpt]
set paths_file [file join $output flat_timing_${corner}_paths.rpt]
file delete -force $paths_file

# The standard cells are read from the platform, as in the flow and the sign-off command. The kit's own,
# later revision of sg13g2_stdcell has other delays and pin capacitance ranges, which cost 0.081 ns of
# setup slack on run r13's worst path. The SRAM models are the kit's, whose content the sign-off command
# also times with (the platform's 256x64 copy differs only in one pin's capacitance limit).
set platform_libraries [setting FLOW_HOME ""]/platforms/ihp-sg13g2/lib
set kit_libraries [setting PDK_ROOT ""]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_library $platform_libraries/sg13g2_stdcell_$cell_corner.lib
set libraries [list \
  $cell_library \
  $kit_libraries/RM_IHPSG13_1P_256x64_c2_bm_bist_$memory_corner.lib \
  $kit_libraries/RM_IHPSG13_1P_256x32_c2_bm_bist_$memory_corner.lib]
set top_netlist [setting FLAT_TOP_NETLIST build/dpp_top/6_final.v]
set top_parasitics [setting FLAT_TOP_SPEF build/dpp_top/6_final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST build/dpp_tile/6_final.v]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
foreach tile $tiles {
  set index [string index $tile end]
  set tile_parasitics($tile) [setting FLAT_TILE${index}_SPEF [setting FLAT_TILE_SPEF build/dpp_tile/6_final.spef]]
}

# Development only: the top's parasitics may be left out, and the run then fails at its end.
set without_top_parasitics [expr {[setting FLAT_WITHOUT_TOP_SPEF 0] eq "1"}]

note "Flat timing of dpp_top, corner $corner, mode func"
foreach library $libraries {
  note "  library          $library"
}
note "  top netlist      $top_netlist"
note "  top parasitics   [expr {$without_top_parasitics ? "none (FLAT_WITHOUT_TOP_SPEF=1)" : $top_parasitics}]"
note "  tile netlist     $tile_netlist"
foreach tile $tiles {
  note "  $tile parasitics $tile_parasitics($tile)"
}

proc finish {} {
  set seconds [expr {[clock seconds] - $::started}]
  if {$::failures} {
    note "Flat timing $::corner: FAIL ($::failures failed), run time $seconds s"
  } else {
    note "Flat timing $::corner: PASS, run time $seconds s"
  }
  set channel [open $::report_file w]
  puts $channel [join $::lines \n]
  close $channel
  exit [expr {$::failures ? 1 : 0}]
}

# LIMITS
# The requirement's limits. An environment variable can tighten one, never loosen it.
proc limit {name requirement} {
  set value [setting $name $requirement]
  if {![string is double -strict $value] || $value > $requirement} {
    verdict 0 "$name = $value is not a number at most $requirement"
  }
  return $value
}
set max_insertion [limit FLAT_MAX_INSERTION_NS 4.6]
set max_skew [limit FLAT_MAX_SKEW_NS 0.7]
note "  limits           clock insertion $max_insertion ns, skew $max_skew ns"

# INPUTS
# Every file must be there. Without one the run cannot time the block, so it stops here.
set inputs [concat $libraries [list $top_netlist $tile_netlist]]
foreach tile $tiles {
  lappend inputs $tile_parasitics($tile)
}
if {!$without_top_parasitics} {
  lappend inputs $top_parasitics
}
foreach file [lsort -unique $inputs] {
  if {![file readable $file]} {
    verdict 0 "input $file is missing"
  }
}
if {$failures} {
  finish
}
set channel [open $cell_library]
set header [read $channel 4000]
close $channel
if {![regexp {revision\s*:\s*"\$Revision:\s*([^\s$]+)} $header -> cell_revision]} {
  set cell_revision unknown
}
note "  cell revision    $cell_revision"

# DESIGN
check "design" {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design dpp_top
}
if {$failures} {
  finish
}

# The tiles must be hierarchical instances of the netlist, never a black box or a Liberty view.
set design_ok 1
foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {$instance eq ""} {
    verdict 0 "$tile is not in the top netlist"
    set design_ok 0
  } elseif {[get_property $instance ref_name] ne "dpp_tile" || [$instance is_leaf]} {
    verdict 0 "$tile is not a hierarchical instance of dpp_tile"
    set design_ok 0
  }
}
set missing_views {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    dict incr missing_views [get_property $instance ref_name]
  }
}
dict for {cell count} $missing_views {
  verdict 0 "$count instances of $cell have no Liberty view"
  set design_ok 0
}
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $memories] != 6} {
  verdict 0 "[llength $memories] SRAMs found, 6 expected"
  set design_ok 0
}
if {!$design_ok} {
  finish
}
note "  [llength [sta::network_leaf_instances]] leaf instances, [llength $memories] SRAMs"

# PARASITICS
# Read before the constraints, for the mean clock arrival that sets the port budgets, and again after
# them, because the timer keeps the reduced nets from the first read and a later load would not reach them.
proc read_parasitics {} {
  if {!$::without_top_parasitics} {
    read_spef $::top_parasitics
  }
  foreach tile $::tiles {
    read_spef -path $tile $::tile_parasitics($tile)
  }
}
check "parasitics" {
  read_parasitics
}
if {$failures} {
  finish
}

# CONSTRAINTS
# As in the sign-off run: from the project's root, with the tree built, clocks propagated and OCV analysis.
set ::clock_tree_built 1
foreach {variable value} [list SIGNOFF_MODE func SIGNOFF_CORNER $cell_corner SIGNOFF_ROLE $corner] {
  set ::$variable $value
  set ::env($variable) $value
}
check "constraints" {
  source flow/constraints/dpp_top_func.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics
}
if {$failures} {
  finish
}

# ANNOTATION
# Every driver with a load must have its net's parasitics, at the top and in every copy of the tile.
# The report lists drivers one space in and the loads that a partial net misses two spaces in.
proc annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+ (partially )?unannotated drivers} $text] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  set counts {inside 0 outside 0 unloaded 0}
  set section bare
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ partially} $line]} {
      set section partial
    }
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    if {$section eq "bare" && ![has_load $driver]} {
      dict incr counts unloaded
    } elseif {[string match u_tile?/* $driver]} {
      dict incr counts inside
    } else {
      dict incr counts outside
    }
  }
  return [list $counts $text]
}

# A driver without a load, such as a tree builder's dummy load, has no net to extract.
proc has_load {label} {
  if {[string first / $label] < 0} {
    set port [get_ports -quiet $label]
    if {[llength $port] != 1} {
      return 1
    }
    set pin [sta::get_port_pin_error pin $port]
  } else {
    set pin [get_pins -quiet $label]
    if {[llength $pin] != 1} {
      return 1
    }
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

check "annotation" {
  lassign [annotation] counts text
  set inside [dict get $counts inside]
  set outside [dict get $counts outside]
  set unloaded "[dict get $counts unloaded] drivers without a load left out"
  if {$without_top_parasitics} {
    verdict [expr {$inside == 0}] "unannotated drivers inside the tiles: $inside (top not read: $outside; $unloaded)"
    verdict 0 "top parasitics not read (development run)"
  } else {
    verdict [expr {$inside + $outside == 0}] "unannotated drivers: [expr {$inside + $outside}] (tiles $inside, top $outside; $unloaded)"
  }
  set channel [open [file join $output flat_timing_${corner}_annotation.txt] w]
  puts $channel $text
  close $channel
}

# PATH HELPERS
proc report_path {title side args} {
  set channel [open $::paths_file a]
  puts $channel "# $title"
  close $channel
  report_checks -path_delay $side {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::paths_file
}

proc side_word {side} {
  return [dict get {max setup min hold} $side]
}

# Each path's slack, startpoint and endpoint, read at once, because the next search frees the paths.
proc paths_through {side pin} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -through $pin -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    lappend found [list [$end slack] [name $start] [name $stop] [expr {[$start is_top_level_port] || [$stop is_top_level_port]}]]
  }
  return $found
}

# The worst path of each bit from a pin of the first group to its partner in the second, at one side.
# Both pins of a pair can lie on one net, where a search through both matches neither, so each pin is
# searched alone. The pair is joined when every endpoint behind the second pin is also behind the first.
proc crossing {side first second} {
  set bits {}
  set problems {}
  foreach from $first to $second {
    set before [paths_through $side $from]
    set after [paths_through $side $to]
    if {![llength $before] || ![llength $after]} {
      lappend problems "no path through [name [expr {[llength $before] ? $to : $from}]]"
      continue
    }
    set reached [lmap path $before { lindex $path 2 }]
    foreach path $after {
      if {[lindex $path 2] ni $reached} {
        lappend problems "[lindex $path 2] is behind [name $to] but not [name $from]"
      }
    }
    set worst [lindex [lsort -real -index 0 $after] 0]
    lappend bits [list $to {*}$worst $after]
  }
  return [list $bits $problems]
}

proc pins_of {pattern expected} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != $expected} {
    error "$pattern matches [llength $pins] pins, $expected expected"
  }
  return [lsort -command compare_bits $pins]
}

proc compare_bits {a b} {
  return [expr {[bit_of $a] - [bit_of $b]}]
}

proc bit_of {pin} {
  if {[regexp {\[(\d+)\]$} [name $pin] -> bit]} {
    return $bit
  }
  return 0
}

# WHOLE BLOCK
foreach side {max min} {
  check "[side_word $side] of the block" {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      error "no path found"
    }
    verdict [expr {[$worst slack] >= 0}] "[side_word $side] slack of the block [ns [$worst slack]] ns\
      ([name [get_property $worst startpoint]] -> [name [get_property $worst endpoint]])"
    report_path "worst [side_word $side] paths of the block" $side -group_path_count 5
  }
}

# Worst bit of a group of crossings, with its paths and any missing or foreign path.
proc judge_crossing {title side first second {from_level ""} {to_level ""}} {
  lassign [crossing $side $first $second] bits problems
  if {![llength $bits]} {
    error "no path through [name [lindex $first 0]] and [name [lindex $second 0]]"
  }
  set count 0
  set worst ""
  foreach bit $bits {
    lassign $bit pin slack start stop port paths
    incr count [llength $paths]
    foreach path $paths {
      lassign $path -> path_start path_stop path_port
      if {$from_level ne "" && ($path_port || ![string match $from_level/* $path_start] || ![string match $to_level/* $path_stop])} {
        lappend problems "$path_start -> $path_stop is not register to register from $from_level to $to_level"
      }
    }
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst $bit
    }
  }
  lassign $worst pin slack start stop
  verdict [expr {$slack >= 0 && ![llength $problems]}] "$title [side_word $side] slack [ns $slack] ns over $count paths\
    ($start -> $stop)[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {, }]" : ""}]"
  report_path "$title, worst [side_word $side]" $side -through $pin
  return $bits
}

# FEEDTHROUGH READOUT PATH
# Down: top registers through u_tile1's feedthrough to rd_data, rd_valid and rd_last. Up: rd_ready back to the top.
foreach side {max min} {
  check "feedthrough down [side_word $side]" {
    judge_crossing "feedthrough down" $side [pins_of u_tile1/ft_down_in* 34] [pins_of u_tile1/ft_down_out* 34]
  }
  check "feedthrough up [side_word $side]" {
    judge_crossing "feedthrough up" $side [pins_of u_tile1/ft_up_in 1] [pins_of u_tile1/ft_up_out 1]
  }
}

# NEIGHBOUR EXCHANGE
# Register to register across each channel: east from tile t to t+1 and west from t+1 to t, 15 bits each.
set exchange_registers {}
foreach side {max min} {
  foreach west {u_tile0 u_tile1 u_tile2} east {u_tile1 u_tile2 u_tile3} {
    check "exchange $west $east eastward [side_word $side]" {
      set bits [judge_crossing "exchange $west to $east eastward" $side \
        [pins_of $west/nbr_e_out* 15] [pins_of $east/nbr_w_in* 15] $west $east]
      foreach bit $bits {
        foreach path [lindex $bit end] {
          dict set exchange_registers "$west $east" [lindex $path 1] 1
          dict set exchange_registers "$west $east" [lindex $path 2] 1
        }
      }
    }
    check "exchange $west $east westward [side_word $side]" {
      set bits [judge_crossing "exchange $east to $west westward" $side \
        [pins_of $east/nbr_w_out* 15] [pins_of $west/nbr_e_in* 15] $east $west]
      foreach bit $bits {
        foreach path [lindex $bit end] {
          dict set exchange_registers "$west $east" [lindex $path 1] 1
          dict set exchange_registers "$west $east" [lindex $path 2] 1
        }
      }
    }
  }
}

# CLOCK INSERTION
# Latency from the clk port to each flop, latch and SRAM clock pin, at its active edge, midway between the
# early and late arrival as the sign-off command takes it. Clock gates are no sinks.
set latency {}
check "clock insertion" {
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin by_corner} $pins {
      set time [expr {[lindex $by_corner 1] * 1e9}]
      set label [name $pin]
      if {![dict exists $latency $label] || [dict get $latency $label] < $time} {
        dict set latency $label $time
      }
    }
  }
  foreach memory $memories {
    set pin [$memory find_pin A_CLK]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict size $found]} {
      error "no clock reaches [name $pin]"
    }
    dict for {clock by_corner} $found {
      dict set latency [name $pin] [expr {[lindex $by_corner 1] * 1e9}]
    }
  }

  # A register that no clock reaches has no insertion delay to measure.
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $latency [name $pin]]} continue
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
    lappend unclocked [name $pin]
  }
  verdict [expr {![llength $unclocked]}] "registers that no clock reaches: [llength $unclocked][expr {[llength $unclocked] ? " ([join [lrange $unclocked 0 4]] ...)" : ""}]"

  set memory_pins [lmap memory $memories { string cat [name $memory]/A_CLK }]
  set levels {}
  dict for {pin time} $latency {
    if {$pin in $memory_pins} {
      dict lappend levels "SRAMs" $time
    } elseif {[regexp {^(u_tile\d)/} $pin -> tile]} {
      dict lappend levels $tile $time
    } else {
      dict lappend levels "top registers" $time
    }
  }
  note "Clock insertion from clk (ns)  sinks   min    mean   max"
  foreach level [concat {{top registers} SRAMs} $tiles] {
    if {![dict exists $levels $level]} {
      verdict 0 "no clock sinks found in $level"
      continue
    }
    set times [dict get $levels $level]
    note [format "  %-28s %6d %6.3f %6.3f %6.3f" $level [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  set times [dict values $latency]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set last_pin [lindex [dict keys $latency] [lsearch -exact -real $times $latest]]
  set first_pin [lindex [dict keys $latency] [lsearch -exact -real $times $earliest]]
  verdict [expr {$latest <= $max_insertion}] [format "clock insertion %.3f ns at most %.3f over %d sinks (latest %s)" \
    $latest $max_insertion [llength $times] $last_pin]
  verdict [expr {$latest - $earliest <= $max_skew}] [format "clock skew across the block %.3f ns at most %.3f (%s %.3f, %s %.3f)" \
    [expr {$latest - $earliest}] $max_skew $first_pin $earliest $last_pin $latest]
}

# Skew over the exchange registers of each tile pair, both directions, launch and capture.
check "exchange register skew" {
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [name [$pin instance]] [name $pin]
  }
  foreach west {u_tile0 u_tile1 u_tile2} east {u_tile1 u_tile2 u_tile3} {
    if {![dict exists $exchange_registers "$west $east"]} {
      error "no exchange registers found between $west and $east"
    }
    set times {}
    foreach item [dict keys [dict get $exchange_registers "$west $east"]] {
      set instance [join [lrange [split $item /] 0 end-1] /]
      if {![dict exists $register_pins $instance]} {
        error "$item is not on a register"
      }
      set pin [dict get $register_pins $instance]
      if {![dict exists $latency $pin]} {
        error "no clock latency at $pin"
      }
      lappend times [dict get $latency $pin]
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    verdict [expr {$spread <= $max_skew}] [format "clock skew over the exchange registers of %s and %s %.3f ns at most %.3f (%d registers, %.3f to %.3f)" \
      $west $east $spread $max_skew [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

finish
