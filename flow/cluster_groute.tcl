# Cluster global route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ser_cluster layout.tcl]
open_corners 8_cts
set_extraction_rules_file $platform/rcx_patterns.rules
keep_clock_trunk

# Route on M2 to M7
# Over the engines only M7 is open, so the ingress and egress buses that
# cross them share it with the landings. A route with an edge short of tracks
# stops the flow here, with the crowded gcells in the congestion report.
set congestion $build/reports/9_groute_congestion.rpt
set_global_routing_layer_adjustment $settings(signal_layers) $settings(route_adjustment)
global_route -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing
report_corners 9_groute_first

# Repair on the routes and route the changes
# The repair mends only the limits of the constraints and the Liberty views.
# The layout tool's own buffering of nets into and over the engines, which no
# limit asks for, is off (tools/README.rst); the engine clock pins get their
# edges from their own buffers, which the clock tree stage places and sizes.
# Hold is repaired here only where it fails. The clock tree stage left the
# margin, and padding every end that global routing moves under it cost two
# to four thousand more cells for a few ps.
global_route -start_incremental
unset_case_analysis [get_ports $settings(scan_enable)]
repair_design
set_case_analysis 0 [get_ports $settings(scan_enable)]
repair_timing -setup -setup_margin $settings(setup_margin)
unset_dont_use $settings(hold_cells)
port_hold tight
repair_timing -hold -hold_margin 0 -max_buffer_percent $settings(hold_buffer_percent)
port_hold written
set_dont_use $settings(hold_cells)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion

# Check the limits on the routes
# The constraints hold scan_en at 0, which would leave its tree unchecked.
set limits $build/reports/9_groute_limits.txt
unset_case_analysis [get_ports $settings(scan_enable)]
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set_case_analysis 0 [get_ports $settings(scan_enable)]
if {$violations > 0} {
  flow_error "$violations slew, capacitance or fanout limits broken on the global routes, see $limits"
}
puts "limits: none broken on the global routes"

# Report, and stop when an engine clock pin leaves the budget's latency window
# The estimates are judged with the route shift of the settings added.
estimate_parasitics -global_routing
report_corners 9_groute
set ::engine_pin_shift_on 1
report_clock_arrivals 9_groute
check_engine_pins 9_groute

save_stage 9_groute
