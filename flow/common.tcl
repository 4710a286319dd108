# Flow helpers

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_SETTINGS)

# Read the timing views of one corner
# With several corners defined, name the corner that the views serve.
proc read_views {corner {scene ""}} {
  global platform settings
  set lib_dir $platform/lib/NLDM
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $settings(vt) {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$option $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty {*}$option $lib_dir/fakeregfile_128x64.lib
  foreach view $settings(block_views_$corner) {
    read_liberty {*}$option $view
  }
}

# Read the physical views
proc read_layout_views {} {
  global platform settings
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $settings(vt) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  foreach lef $settings(block_lefs) {
    read_lef $lef
  }
}

# Open the database of a stage with its constraints
proc open_stage {stage} {
  global build platform
  read_views SS
  read_db $build/$stage.odb
  read_constraints
  source $platform/setRC.tcl
  set_dont_use $::settings(dont_use)
}

# Save a stage for the next one and for viewers
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  puts "saved $stage"
}

# Stop the flow with a reason
proc flow_error {text} {
  puts stderr "FLOW ERROR: $text"
  exit 1
}

# Stop on a gap in the constraints
# Every endpoint must be timed, every register clocked and every port delayed.
proc check_constraints {stage} {
  global build
  file mkdir $build/reports
  set report $build/reports/${stage}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report
  set text [string trim [exec cat $report]]
  if {$text ne ""} {
    puts $text
    flow_error "constraints leave gaps, see $report"
  }
  puts "constraints: no gaps"
}

# Read the constraints and the tool's own timing settings
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    uplevel #0 [list source $::env(FLOW_HOOK)]
  }
}

# Ports' earliest arrivals for hold repair
# With both corners loaded, the port reference that the constraints take (the
# register nearest the mean clock arrival at every corner) can lie later at FF
# than the one that sign-off takes with one corner, so hold repair sees the
# ports' hold better than sign-off does. Where the settings give
# port_hold_min, each entry {input|output PORTS WRITTEN REPAIRED} names ports
# whose -min delay the constraints write as WRITTEN, in ps. port_hold tight
# sets REPAIRED against the same reference for the hold repair that follows,
# and port_hold written sets WRITTEN back for the stage's reports.
proc port_hold {which} {
  global settings
  if {![info exists settings(port_hold_min)]} return
  set index [dict get {written 2 tight 3} $which]
  set mean [lindex [concat [info commands ::at_mean_arrival] [info commands ::sta::at_mean_arrival]] 0]
  if {$mean eq ""} {
    flow_error "port_hold: the constraints' port reference (at_mean_arrival) is not defined"
  }
  set reference [$mean clk]
  set count 0
  foreach entry $settings(port_hold_min) {
    lassign $entry direction ports
    set objects [get_ports $ports]
    if {![llength $objects]} {
      flow_error "port_hold: no port matches $ports"
    }
    set_${direction}_delay {*}$reference -min [lindex $entry $index] $objects
    incr count [llength $objects]
  }
  puts "port hold: $count ports at their $which earliest arrivals"
}

# Open a stage at every timing corner of the settings
# Repairs after the clock tree see setup and hold at all corners at once. The
# constraints are read as behind a built tree unless the tree is yet to come.
proc open_corners {stage {tree_built 1}} {
  global build platform settings
  define_corners {*}$settings(timing_corners)
  foreach corner $settings(timing_corners) {
    read_views $corner $corner
  }
  read_db $build/$stage.odb
  set ::clock_tree_built $tree_built
  read_constraints
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $settings(clock_wire_layer)
  set_dont_use $settings(dont_use)
  set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Report timing, clock and area of a stage at every corner
proc report_corners {stage} {
  global build settings
  file mkdir $build/reports
  set summary [open $build/reports/${stage}_summary.txt w]
  foreach corner $settings(timing_corners) {
    puts $summary [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  foreach corner $settings(timing_corners) {
    puts $summary "\nclock at $corner"
    with_output_to_variable text [list report_clock_latency -scenes $corner -digits 1]
    puts $summary [string trim $text]
  }
  puts $summary ""
  with_output_to_variable text report_design_area
  puts $summary [string trim $text]
  close $summary
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $build/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $build/reports/${stage}_hold.txt
  puts [exec cat $build/reports/${stage}_summary.txt]
}
