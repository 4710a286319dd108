# Engine placement

# Place each engine against its side of the core
# The west engines stand as drawn and the east engines are mirrored, so that
# every engine's pins face the spine. The channel between the two engines of
# one side is the only gap between them.
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set south_y [expr {$core_south + $settings(south_margin)}]
set north_y [expr {$south_y + $engine_height + $settings(engine_channel)}]

# Put each engine's pins on the cluster's tracks
# The engine's pins lie on its own M4 and M6 tracks, so its origin must stand
# on a multiple of both pitches, or the router finds no way into them. The
# rows of each engine go to the nearest such height.
set pin_grid [expr {round($settings(engine_pin_grid) * $dbu)}]
foreach row {south_y north_y} {
  set $row [expr {round(round([set $row] * $dbu / $pin_grid) * $pin_grid) / double($dbu)}]
}
foreach {name place} $settings(engines) {
  lassign $place side row orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_error "no engine $name"
  }
  set x [expr {$side eq "west" ? $core_west : $core_east - $engine_width}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
