# Detailed placement
source [file join [file dirname [info script]] common.tcl]
open_stage 6_stitch

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
estimate_parasitics -placement

# Repair slew, load and fanout, the scan enable tree among them
repair_design

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.txt
report_wns -digits 1 > $build/reports/place_summary.txt
report_tns -digits 1 >> $build/reports/place_summary.txt
report_design_area >> $build/reports/place_summary.txt
puts [exec cat $build/reports/place_summary.txt]

save_stage 7_detail
write_verilog $build/7_detail.v
