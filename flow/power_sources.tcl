# Engine supply landings
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(POWER_DEF)

# Take the landings from the cluster
# The cluster's landing straps over an engine stand at the same places in the
# engine's own coordinates, whether the engine is mirrored or not.
source $::env(POWER_SETTINGS)
source [file join [file dirname [info script]] ser_cluster layout.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set centers [landing_centers [expr {double([[$block getDieArea] dx]) / $dbu}]]

# List a source at each landing on the engine's M6 straps
set output [open $::env(POWER_TOML) w]
puts $output "# Supply landings of the cluster's M7 straps on the engine's M6 straps"
puts $output "# Written by flow/power_sources.tcl from the engine's grid and the cluster's settings."
puts $output "\[power\]"
dict for {net_name xs} $centers {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      foreach x $xs {
        if {$x * $dbu > [$wire xMin] && $x * $dbu < [$wire xMax]} {
          lappend points [format {["M6", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  puts $output "sources.$net_name = \[\n  [join [lsort -dictionary $points] ",\n  "],\n\]"
  puts "$net_name: [llength $points] landings"
}
close $output
