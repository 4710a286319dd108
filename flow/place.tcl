# Global placement
source [file join [file dirname [info script]] common.tcl]
open_stage 4_scan

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
global_placement -timing_driven -density $settings(place_density)

save_stage 5_place
