# Block abstract
source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
file mkdir $build/views

# Write the model constraints
# The timing view comes from the functional constraints without the driving
# cells, which the model would otherwise count into every arc.
proc model_lines {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      lappend lines {*}[model_lines [file join [file dirname $path] $name]]
    } elseif {![string match set_driving_cell* $line]} {
      lappend lines $line
    }
  }
  return $lines
}
set model_sdc $build/views/model_$view.sdc
set output [open $model_sdc w]
puts $output [join [model_lines $::env(FLOW_SDC)] \n]
close $output

# Read the placed block at one corner
read_views $corner
read_db $build/7_detail.odb
read_sdc $model_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the views
write_timing_model -library_name ${level}_$view -cell_name $level $build/views/${level}_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
puts "views of $level at $corner written"
