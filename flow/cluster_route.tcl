# Cluster detailed route
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ser_cluster layout.tcl]
open_corners 9_groute
set_extraction_rules_file $platform/rcx_patterns.rules
keep_clock_trunk

# Route on M2 to M7
lassign [split $settings(signal_layers) -] bottom_layer top_layer
detailed_route -output_drc $build/reports/10_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Stop on any violation that the router leaves
# Supply wires count too, since the sign-off's routing check leaves their
# spacing to the DRC deck.
set channel [open $build/reports/10_route_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations} {
  flow_error "$violations router violations, see $build/reports/10_route_drc.rpt"
}

# Check the antennas
# ASAP7's technology LEF has no antenna rules and the kit has no diode cell,
# so a violation here can only be a fault of the flow.
set antennas [check_antennas -report_file $build/reports/10_route_antennas.txt]
if {$antennas} {
  flow_error "$antennas antenna violations, see $build/reports/10_route_antennas.txt"
}

# Save ahead of the extraction, which drops the router's patches
save_stage 10_route

# Time the extracted routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_route.spef
foreach corner $settings(timing_corners) {
  read_spef -corner $corner $build/10_route.spef
}
report_corners 10_route
report_clock_arrivals 10_route
