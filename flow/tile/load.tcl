# Reads a stage's database with one corner's cells, the flow's constraints and the wire model.
proc tile_load {database {corner slow_1p08V_125C} {constraints flow/constraints/dpp_tile_flow.sdc}} {
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${corner}.lib
  read_db $::env(TILE_BUILD)/$database
  read_sdc $constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc tile_lib_pin {cell pin} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  return $library/$cell/$pin
}

proc tile_read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
