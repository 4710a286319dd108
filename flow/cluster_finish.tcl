# Cluster finish
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ser_cluster layout.tcl]
open_corners 10_route

# Fill every row
# Only plain fillers go in: a decap's M1 can break spacing to the routed wires.
filler_placement $settings(fill_cells)
global_connect
check_placement -verbose

# Write the final layout and netlist ahead of the extraction
save_stage 11_finish
set final $build/final
file mkdir $final
write_def $final/$level.def
write_verilog $final/$level.v

# Time and write the extracted routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef
foreach corner $settings(timing_corners) {
  read_spef -corner $corner $final/$level.spef
}
report_corners 11_finish
report_clock_arrivals 11_finish

# Estimate the static drop from the bumps
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' figures here. Each bump feeds the net's
# M9 under its pad. The engines draw their estimated power, as their abstract
# holds no cells, and the spine's cells draw theirs at the default activity.
set_layer_rc -layer M8 -resistance $settings(m8_resistance)
set_layer_rc -layer M9 -resistance $settings(m9_resistance)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $settings(engine_master)} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$settings(engine_power_mw) * 1e-3}]
  }
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set drops {}
foreach net {VDD VSS} {
  set sources $build/reports/${net}_bumps.txt
  set output [open $sources w]
  foreach center [bump_centers $net {*}$die_size] {
    puts $output [format "%.3f, %.3f, %.1f, %.3f" {*}$center $settings(bump_pad) \
      [expr {$net eq "VDD" ? $settings(supply_voltage) : 0.0}]]
  }
  close $output
  with_output_to_variable text [list analyze_power_grid -net $net -corner SS -vsrc $sources \
    -voltage_file $build/reports/11_finish_${net}_voltage.csv]
  puts $text
  lappend drops "$net: [string trim $text]"
}
set output [open $build/reports/11_finish_ir.txt w]
puts $output [join $drops \n\n]
close $output
