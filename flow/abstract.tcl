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
      # A budget file named by the grade's variables
      set name [subst -nocommands -nobackslashes $name]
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

# Read the block at one corner
# A routed block is timed on its extracted wires behind its clock tree, a
# placed one on estimates with ideal clocks.
read_views $corner
read_db $build/$::env(FLOW_STAGE).odb
source $platform/setRC.tcl
if {$::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $model_sdc
  estimate_parasitics -placement
}

# Write the views
write_timing_model -library_name ${level}_$view -cell_name $level $build/views/${level}_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
puts "views of $level at $corner written"
