# Engine outline

# Size the core for the utilization
# The height is fixed by the cluster's aspect ratio. The width follows from
# the cells after the scan swap, the growth that placement adds, the macros
# and the taps, over the utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix] &&
      [dict exists $settings(scan_swap) $base]} {
    set twin [$db findMaster [dict get $settings(scan_swap) $base]_$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set tap [$db findMaster $settings(tap_cell)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height 0.27
set site_width 0.054
set core_height [expr {$settings(die_height) - 2 * $margin}]
set rows [expr {int($core_height / $row_height)}]
set core_width 100.0
for {set round 0} {$round < 4} {incr round} {
  set taps [expr {$rows * (ceil($core_width / $settings(tap_distance)) + 2)}]
  set needed [expr {$cell_area * (1 + $settings(place_growth)) + $macro_area + $taps * $tap_area}]
  set core_width [expr {ceil($needed / $settings(utilization) / $core_height / $site_width) * $site_width}]
}
set height $settings(die_height)
puts [format "cells %.1f um2 after the scan swap, macros %.1f um2, taps %.0f" $cell_area $macro_area $taps]

# Hold the frozen outline
# The utilization check of the placed engine judges how well the cells
# still fit it.
set width $settings(die_width)
puts [format "outline %.3f um wide, %.3f um at %.0f%% for these cells, %.1f%% of the core filled" $width \
  [expr {$core_width + 2 * $margin}] [expr {100 * $settings(utilization)}] \
  [expr {100 * $needed / ($width - 2 * $margin) / $core_height}]]
set core_width [expr {$width - 2 * $margin}]
