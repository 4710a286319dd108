# Global route
source [file join [file dirname [info script]] common.tcl]
open_corners 8_cts

# Keep vias off the SRAM pins
# The SRAMs' M4 supply rails end 24 nm from their pins, so a via dropped into a
# pin from M5 breaks spacing to the rail or shorts to it. M5 is blocked over
# each pin column until detailed routing has entered the pins on M4.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
lassign $settings(sram_pin_keepout) inside outside
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $settings(sram_master)} continue
  set box [$inst getBBox]
  lassign [[$inst findITerm [lindex $settings(sram_clock_pins) 0]] getAvgXY] found pin_x
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x0 [expr {[$box xMin] - round($outside * $dbu)}]
    set x1 [expr {[$box xMin] + round($inside * $dbu)}]
  } else {
    set x0 [expr {[$box xMax] - round($inside * $dbu)}]
    set x1 [expr {[$box xMax] + round($outside * $dbu)}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# Route on the engine's layers
# A route that leaves overflow stops the flow here, with the crowded gcells in
# the congestion report.
set congestion $build/reports/9_groute_congestion.rpt
set_global_routing_layer_adjustment $settings(signal_layers) $settings(route_adjustment)
global_route -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing
report_corners 9_groute_first

# Repair on the routes and route the changes
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $settings(hold_cells)
port_hold tight
repair_timing -hold -hold_margin $settings(hold_margin) -max_buffer_percent $settings(hold_buffer_percent)
port_hold written
set_dont_use $settings(hold_cells)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_corners 9_groute

save_stage 9_groute
