# Hand-off views of a finished level
source [file join [file dirname [info script]] common.tcl]
set corners_dir $build/corners
file mkdir $corners_dir

# Read the finished level: its last stage, or the ECO'd database named by
# FLOW_STAGE in FLOW_BUILD
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "11_finish"}]
read_db $build/$stage.odb

# Extract the routes for every corner
# The platform has one set of extraction rules for all corners, so one
# extraction is written under each corner's name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $corners_dir/$level.$corner.spef
  puts "parasitics of $level at $corner written"
}

# Write the abstract of the cluster
# The engine's abstract comes from its own views, one session per corner.
if {$level eq "ser_cluster"} {
  file mkdir $build/views
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
  puts "abstract of $level written"
}
