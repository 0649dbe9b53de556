# Reads a stage's database (or the synthesized netlist) with one corner's timing views, the flow's constraints and the wire model.
proc top_load {database {corner slow} {constraints flow/constraints/dpp_top_flow.sdc}} {
  set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${cells}.lib
  foreach sram $::env(TOP_SRAMS) {
    read_liberty $::env(TOP_SRAM_DIR)/lib/${sram}_${memories}.lib
  }
  read_liberty $::env(TOP_TILE_LIB_[string toupper $corner])
  if {[file extension $database] eq ".v"} {
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    foreach sram $::env(TOP_SRAMS) {
      read_lef $::env(TOP_SRAM_DIR)/lef/${sram}.lef
    }
    read_lef $::env(TOP_TILE_LEF)
    read_verilog $database
    link_design dpp_top
  } else {
    read_db $database
  }
  read_sdc $constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(TOP_DONT_USE)
}

proc top_lib_pin {cell pin} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  return $library/$cell/$pin
}

proc top_instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc top_write_report {name text} {
  set channel [open $::env(TOP_BUILD)/reports/$name w]
  puts -nonewline $channel $text
  close $channel
  puts -nonewline $text
}

# Reads a stage's database with the slow and fast corners loaded, for repair at both.
proc top_load_corners {database {constraints flow/constraints/dpp_top_flow.sdc}} {
  define_corners slow fast
  foreach {corner cells memories} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${cells}.lib
    foreach sram $::env(TOP_SRAMS) {
      read_liberty -corner $corner $::env(TOP_SRAM_DIR)/lib/${sram}_${memories}.lib
    }
    read_liberty -corner $corner $::env(TOP_TILE_LIB_[string toupper $corner])
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(TOP_DONT_USE)
}

# The clock arrival at a pin, in ns, as {slow fast}: the mean of its early and late rising arrival.
proc top_clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict size $found]} {
    # Arrivals are found lazily, so after an edit of the tree they are brought up to date first.
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  }
  if {![dict size $found]} {
    error "no clock arrives at $pin_name"
  }
  # A register behind the AXI clock gate is timed by the generated clock, whose arrival also counts
  # from the clock pin.
  set clock [expr {[dict exists $found clk] ? "clk" : [lindex [dict keys $found] 0]}]
  return [list [expr {[dict get $found $clock slow] * 1e9}] [expr {[dict get $found $clock fast] * 1e9}]]
}

# The tile's mean register latency behind its clock pin, {slow ns fast ns}, written with its views.
proc tile_latency_file_read {path} {
  set channel [open $path]
  set latency [string trim [read $channel]]
  close $channel
  if {![dict exists $latency slow] || ![dict exists $latency fast]} {
    error "$path holds no slow and fast latency"
  }
  return $latency
}

proc top_read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Signals use Metal2 to Metal5; the grid owns TopMetal1 and TopMetal2 and the Metal5 stripes over
# the memories. All the top's wiring shares the north strip, so the lower layers keep most of
# their tracks: the tile's 0.65 on Metal2 left overflow that 12 rip-up passes did not clear, and
# 0.3 on Metal3 left one gcell over at a memory's pin row once the slew bound added buffers.
proc top_routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
