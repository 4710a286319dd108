# Floorplan
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_layout_views
read_views SS
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $settings(dont_use)
check_constraints 1_floorplan

# Size the core for the utilization
# The height is fixed by the cluster's aspect ratio. The width follows from
# the cells after the scan swap, the growth that placement adds, the macros
# and the taps, over the utilization.
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
set margin $settings(core_margin)
set core_height [expr {$settings(die_height) - 2 * $margin}]
set rows [expr {int($core_height / $row_height)}]
set core_width 100.0
for {set round 0} {$round < 4} {incr round} {
  set taps [expr {$rows * (ceil($core_width / $settings(tap_distance)) + 2)}]
  set needed [expr {$cell_area * (1 + $settings(place_growth)) + $macro_area + $taps * $tap_area}]
  set core_width [expr {ceil($needed / $settings(utilization) / $core_height / $site_width) * $site_width}]
}
set width [expr {$core_width + 2 * $margin}]
set height $settings(die_height)
puts [format "outline %.3f x %.3f um: cells %.1f um2 after the scan swap, macros %.1f um2" \
  $width $height $cell_area $macro_area]

# Draw the die and the rows
initialize_floorplan -site $settings(site) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the macros
set block [ord::get_db_block]
source [file join [file dirname [info script]] $settings(macro_script)]

# Check the macros
# Every macro must lie inside the core, apart from the others, on the
# manufacturing grid and fixed, or the later stages build on a wrong floorplan.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    flow_error "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    flow_error "macro [$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    flow_error "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      flow_error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "macros placed: [llength $macros]"

# Keep rows off the macros
lassign $settings(macro_halo) halo_x halo_y
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
}

# Place the taps
tapcell -distance $settings(tap_distance) \
  -tapcell_master $settings(tap_cell) -endcap_master $settings(tap_cell) \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 1_floorplan
