proc views_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc views_corner_names {corner} {
  return [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  } $corner]
}

# Every input is checked before the first read, because a timer that misses a file goes on with
# a warning.
proc views_require {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
}

# Reads one level's final database with the given corners' Liberty and the sign-off extraction of
# each corner. The top reads the tile as a cell from the tile's own Liberty views, as its sign-off
# does.
proc views_load {level corners} {
  set database [views_setting VIEWS_DATABASE]
  set parasitics [views_setting VIEWS_SPEF_DIR]
  set platform [views_setting PLATFORM_DIR]
  set memories [views_setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib

  set libraries {}
  set extractions {}
  foreach corner $corners {
    lassign [views_corner_names $corner] cells memory_corner
    set files [list $platform/lib/sg13g2_stdcell_$cells.lib]
    if {$level eq "dpp_top"} {
      foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        lappend files $memories/${sram}_$memory_corner.lib
      }
      lappend files [views_setting VIEWS_TILE_LIB_DIR]/dpp_tile_$corner.lib
    }
    dict set libraries $corner $files
    dict set extractions $corner $parasitics/$cells.spef
  }
  views_require [concat $database {*}[dict values $libraries] [dict values $extractions]]

  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach library [dict get $libraries $corner] {
        read_liberty -corner $corner $library
      }
    }
  } else {
    foreach library [dict get $libraries $corners] {
      read_liberty $library
    }
  }
  read_db $database
  source $platform/setRC.tcl
  return $extractions
}

proc views_read_parasitics {extractions} {
  if {[dict size $extractions] > 1} {
    dict for {corner file} $extractions {
      read_spef -corner $corner $file
    }
  } else {
    read_spef [lindex [dict values $extractions] 0]
  }
}

# Reads one level as a flat hierarchy: the platform's standard cells, the kit's SRAMs, the tile's
# netlist and, at the top, the top's netlist with every tile a hierarchical instance of it.
proc views_load_flat {level corner} {
  lassign [views_corner_names $corner] cells memory_corner
  set platform [views_setting PLATFORM_DIR]
  set memories [views_setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib

  set libraries [list $platform/lib/sg13g2_stdcell_$cells.lib]
  set netlists [list [views_setting VIEWS_TILE_NETLIST]]
  set parasitics [list [views_setting VIEWS_TILE_SPEF]]
  if {$level eq "dpp_top"} {
    foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
      lappend libraries $memories/${sram}_$memory_corner.lib
    }
    lappend netlists [views_setting VIEWS_TOP_NETLIST]
    lappend parasitics [views_setting VIEWS_TOP_SPEF]
  }
  views_require [concat $libraries $netlists $parasitics]

  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $level
  if {$level eq "dpp_top"} {
    foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
      if {[get_property [get_cells $tile] ref_name] ne "dpp_tile" || [[get_cells $tile] is_leaf]} {
        error "$tile is not a hierarchical instance of the tile's netlist"
      }
    }
  }
  return $netlists
}

proc views_read_flat_parasitics {level} {
  if {$level eq "dpp_top"} {
    read_spef [views_setting VIEWS_TOP_SPEF]
    foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
      read_spef -path $tile [views_setting VIEWS_TILE_SPEF]
    }
  } else {
    read_spef [views_setting VIEWS_TILE_SPEF]
  }
}

# Every driver with a load must be annotated. A driver without one, such as the tree builder's
# dummy load or an unread input, has no net to extract.
proc views_has_load {label} {
  if {[string first / $label] < 0} {
    set pin [sta::get_port_pin_error pin [get_ports $label]]
  } else {
    set pin [get_pins $label]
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

proc views_require_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  set unannotated [lmap line [split $annotation \n] {
    expr {[regexp {^ (\S+)$} $line -> driver] && [views_has_load $driver] ? $driver : [continue]}
  }]
  puts "unannotated drivers with a load: [llength $unannotated]"
  if {[llength $unannotated]} {
    error "unannotated drivers: [lrange $unannotated 0 4]"
  }
}

# Removes the clock port's driving cell, which write_timing_model would count into every arc.
proc views_without_clock_driver {} {
  sta::set_drive_cell_cmd NULL NULL [get_ports clk] NULL 0 0 NULL rise_fall min_max
}
