# SRAM row

# Find the SRAMs by their wrappers
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $settings(sram_master)} continue
  if {![regexp $settings(sram_index) [string map {\\ {}} [$inst getName]] -> index]} {
    flow_error "no SRAM index in [$inst getName]"
  }
  dict set srams $index $inst
}
if {[dict size $srams] != 8} {
  flow_error "found [dict size $srams] SRAMs, expected 8"
}

# Size the pairs
set master [[dict get $srams 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Place each pair along the north edge
# SRAM k is mirrored and SRAM 4+k is not, so their pins face each other across
# the channel at the same heights. Pairs stand back to back, and the spare width
# is left at the east end beside the ingress pins.
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set y [expr {$core_north - ceil($sram_height / $row_height) * $row_height}]
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# Put the SRAM pins on the M4 tracks
# The router finds no way into a pin that lies between tracks, so the row is
# moved down to the nearest height at which the pins meet the M4 grid.
set tech [ord::get_db_tech]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  break
}
set y_dbu [expr {round($y * $dbu)}]
set y_dbu [expr {$y_dbu - ($y_dbu + $pin_y - $m4_origin) % $m4_step}]
set y [expr {double($y_dbu) / $dbu}]

# Keep the SRAM pins between the M5 tracks
# A via dropped into a pin from an M5 track above comes too close to the end
# of the SRAM's own M4 supply rail beside it. Each SRAM is moved by whole sites
# until its pins lie midway between two M5 tracks, so that the router enters
# them on M4 alone.
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
proc clear_of_tracks {x orientation first last} {
  global dbu site_width sram_width pin_x m5_origin m5_step
  set master_width [expr {round($sram_width * $dbu)}]
  set best $x
  set best_gap $m5_step
  for {set step $first} {$step <= $last} {incr step} {
    set moved [expr {$x + $step * $site_width}]
    set center [expr {round($moved * $dbu) + ($orientation eq "MY" ? $master_width - $pin_x : $pin_x)}]
    set gap [expr {abs(($center - $m5_origin) % $m5_step - $m5_step / 2)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $moved
    }
  }
  return $best
}

# Keep the pairs apart
# The SRAMs' obstructions cover M1 to M3 up to their edges, so pairs that stand
# back to back keep a gap wider than those layers' spacing.
set pair_gap 0.2

set x $core_west
for {set k 0} {$k < 4} {incr k} {
  set west_orientation [lindex $settings(sram_orientation) $k]
  set east_orientation [lindex $settings(sram_orientation) [expr {4 + $k}]]
  set west_x [clear_of_tracks [snap_up $x $site_width] $west_orientation 0 7]
  set east_x [clear_of_tracks [snap_up [expr {$west_x + $sram_width + $settings(sram_channel)}] $site_width] \
    $east_orientation -4 3]
  place_macro -macro_name [[dict get $srams $k] getName] -location [list $west_x $y] \
    -orientation $west_orientation -exact
  place_macro -macro_name [[dict get $srams [expr {4 + $k}]] getName] -location [list $east_x $y] \
    -orientation $east_orientation -exact
  set x [expr {$east_x + $sram_width + $pair_gap}]
}
