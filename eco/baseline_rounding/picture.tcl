read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# The box around the new cells of one lane, with a margin.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match "eco_round_lane$::env(PICTURE_LANE)_*" [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] == 0} {
  error "no new cell in lane $::env(PICTURE_LANE)"
}
set margin [expr {10 * $dbu}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]

# PICTURE
# Cell outlines without fill and grid, the other nets hidden, and the new cells and nets highlighted.
select -type Inst -name "eco_round_lane$::env(PICTURE_LANE)_*" -highlight 0
select -type Net -name "eco_round_lane$::env(PICTURE_LANE)_*" -highlight 1
save_image -area $area -width 1200 \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Misc/Highlight\ selected true} -display_option {Misc/Scale\ bar true} \
  $::env(PICTURE_FILE)
