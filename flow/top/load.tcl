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
