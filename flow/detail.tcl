# Detailed placement
source [file join [file dirname [info script]] common.tcl]
open_stage 6_stitch

set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
estimate_parasitics -placement

# Repair slew, load and fanout, the scan enable tree among them
repair_design

# Repair setup with OCV and uncertainty in
repair_timing -setup

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $build/reports/place_hold.txt
set summary [open $build/reports/place_summary.txt w]
puts $summary [format "wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
foreach {part from to} [list \
    "registers to registers" [all_registers -clock_pins] [all_registers -data_pins] \
    "inputs to registers" [all_inputs -no_clocks] [all_registers -data_pins] \
    "registers to outputs" [all_registers -clock_pins] [all_outputs]] {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack] 0]
  if {$path ne ""} {
    puts $summary [format "worst %s: %.1f ps" $part [sta::time_sta_ui [$path slack]]]
  }
}
close $summary
report_design_area >> $build/reports/place_summary.txt
puts [exec cat $build/reports/place_summary.txt]

save_stage 7_detail
write_verilog $build/7_detail.v
