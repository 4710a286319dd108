# Floorplan
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_layout_views
read_views SS
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints
source $platform/setRC.tcl
set_dont_use $settings(dont_use)
check_constraints 1_floorplan

# Size the die
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin $settings(core_margin)
source [file join [file dirname [info script]] $settings(outline_script)]
puts [format "outline %.3f x %.3f um" $width $height]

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
