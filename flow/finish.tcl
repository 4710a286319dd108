# Finish
source [file join [file dirname [info script]] common.tcl]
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
read_spef $final/$level.spef
report_corners 11_finish
