# Probe of the cluster's supply grid: rebuild it on a routed cluster
# Reads a routed cluster's DEF, takes off its VDD and VSS shapes and pins, and
# builds the grid again with the grade's grid script and the settings that
# FLOW_SETTINGS gives, which may change them. The DEF that it writes serves the
# IR check's models, not a layout: the new shapes are not checked against the
# signal wires. The flow's helpers read FLOW_LEVEL, FLOW_BUILD, FLOW_HOME and
# FLOW_SETTINGS; GRID_PROBE_DEF names the input and GRID_PROBE_RESULT the output.
foreach name {FLOW_LEVEL FLOW_BUILD FLOW_HOME FLOW_SETTINGS GRID_PROBE_DEF GRID_PROBE_RESULT} {
  if {![info exists ::env($name)]} {
    puts stderr "grid_probe: FAIL $name is not set"
    exit 2
  }
}
set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/flow/common.tcl
if {![file readable $::env(GRID_PROBE_DEF)]} {
  puts stderr "grid_probe: FAIL missing input $::env(GRID_PROBE_DEF)"
  exit 2
}
read_layout_views
read_def $::env(GRID_PROBE_DEF)
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $wire }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
source $repository/flow/$settings(grid_script)
write_def $::env(GRID_PROBE_RESULT)
puts "grid_probe: wrote $::env(GRID_PROBE_RESULT)"
