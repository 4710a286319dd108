# Metal-only ECO 1 of the engine: legal M4 pads on the SRAM supply vias
#
# Release 1.0's SRAM grid lands each M5 strap on each M4 supply rail of the
# SRAMs with a via that the grid generator made from the technology's wide
# M4-M5 rule: two 216 x 24 nm cuts and an M4 pad of 216 x 96 nm, the rail's own
# height. The kit's DRC rule M4.W.3 bars an M4 shape whose vertical width is an
# even multiple of the 24 nm minimum width. Over the SRAM's drawn rail the pad
# merges with the rail, but the SRAM's layout is not in the GDS, so the pad is
# judged alone and breaks the rule at every crossing.
#
# Every such via is replaced, at the same place and on the same net, by one
# with an M4 pad of 216 x 72 nm and one cut, as flow/ser_engine/sram_vias.tcl
# describes; the 1.125 GHz grade's grid stage draws the same vias. The
# engine's static drop is signed off again on the new grid.
# No cell is added, moved, resized or rewired, and no other shape changes.
#
# Inputs: FLOW_* as for a layout stage, with FLOW_BUILD the engine's build
# folder; ECO_OUT the folder that receives the ECO'd database, DEF, netlist
# and parasitics.
source [file join [file dirname [info script]] .. flow common.tcl]
set out $::env(ECO_OUT)
file mkdir $out $out/reports

open_corners 11_finish
proc eco_error {text} {
  puts stderr "ECO ERROR: $text"
  exit 1
}

# Replace the vias (flow/ser_engine/sram_vias.tcl)
source [file join [file dirname [info script]] .. flow ser_engine sram_vias.tcl]
replace_sram_supply_vias eco1 eco_error

# The supplies must still hold together
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the ECO'd engine
write_db $out/ser_engine.odb
write_def $out/ser_engine.def
write_verilog $out/ser_engine.v
puts "eco1: wrote $out/ser_engine.odb, .def and .v"

# Extract and time the ECO'd routes as the finish stage does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/ser_engine.spef
read_spef $out/ser_engine.spef
set build $out
report_corners eco1
puts "eco1: done"
