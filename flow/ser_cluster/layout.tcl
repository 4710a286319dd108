# Cluster layout procedures

# Read the engine's internal clock latency at a corner, earliest and latest
# A view written from the engine with its clock tree gives them as the clock
# pin's clock tree path arcs, a table over the pin's slew that is read at the
# given slew. A view of the placed engine has them at 0, and the figures of
# the engine's clock tree report in the settings stand in.
proc engine_clock_latency {corner {slew 0.0}} {
  global settings
  set path [lindex $settings(block_views_$corner) 0]
  set source [open $path]
  set text [read $source]
  close $source
  set start [string first {pin("clk")} $text]
  set latency {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {$start < 0 || ![regexp -start $start $pattern $text -> template values]} {
      flow_error "no $kind clock tree path at the clock pin of $path"
    }
    set values [split [string map {" " ""} $values] ,]
    set slews {0.0}
    if {$template ne "scalar"} {
      set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
      if {![regexp $pattern $text -> slews]} {
        flow_error "no template $template in $path"
      }
      set slews [split [string map {" " ""} $slews] ,]
    }
    set value [lindex $values 0]
    for {set index 1} {$index < [llength $slews]} {incr index} {
      set low [lindex $slews $index-1]
      set high [lindex $slews $index]
      if {$slew <= $high || $index == [llength $slews] - 1} {
        set share [expr {min(1.0, max(0.0, ($slew - $low) / ($high - $low)))}]
        set value [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
        break
      }
    }
    lappend latency $value
  }
  if {[lindex $latency 1] > 0} {
    return $latency
  }
  dict get $settings(engine_clock_latency) $corner
}

# Mean slew of the rising clock at the engine clock pins
proc engine_pin_slew {} {
  set slews [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == $::settings(engine_master)" *] -filter "name == clk"] {
    get_property $pin slew_max_rise
  }]
  expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}
}

# Place the M7 landings on an engine, in um from its own origin
# VDD straps stand every landing pitch and VSS straps half a pitch after each,
# centred on the engine, so the set is the same under mirroring. Both levels
# take the landing points from here: the cluster's grid draws them and the
# engine's IR check is fed at their crossings with the engine's M6 straps.
proc landing_centers {engine_width} {
  global settings
  set pitch [dict get $settings(landing_strap) pitch]
  set clearance [dict get $settings(landing_strap) clearance]
  set count [expr {int(floor(($engine_width - 2 * $clearance) / $pitch))}]
  set first [expr {round(($engine_width - $count * $pitch) * 500.0) / 1000.0}]
  set centers [dict create VDD {} VSS {}]
  for {set index 0} {$index <= $count} {incr index} {
    dict lappend centers VDD [expr {$first + $index * $pitch}]
    if {$index < $count} {
      dict lappend centers VSS [expr {$first + ($index + 0.5) * $pitch}]
    }
  }
  return $centers
}

# Find the first bump of each supply net
# VDD and VSS bumps together form a checkerboard at half the bump pitch, which
# is centred on the die with every pad over the core. VDD takes the corner.
proc bump_origins {die_width die_height} {
  global settings
  set step [expr {$settings(bump_pitch) / 2.0}]
  set reach [expr {2 * $settings(core_margin) + $settings(bump_pad)}]
  set x [expr {($die_width - floor(($die_width - $reach) / $step) * $step) / 2.0}]
  set y [expr {($die_height - floor(($die_height - $reach) / $step) * $step) / 2.0}]
  dict create VDD [list $x $y] VSS [list [expr {$x + $step}] [expr {$y + $step}]]
}

# List the bumps of a supply net
# Each net's bumps stand on their own square grid from their origin.
proc bump_centers {net die_width die_height} {
  global settings
  set half_pad [expr {$settings(bump_pad) / 2.0}]
  set last_x [expr {$die_width - $settings(core_margin) - $half_pad}]
  set last_y [expr {$die_height - $settings(core_margin) - $half_pad}]
  lassign [dict get [bump_origins $die_width $die_height] $net] origin_x origin_y
  set centers {}
  for {set x $origin_x} {$x <= $last_x + 1e-6} {set x [expr {$x + $settings(bump_pitch)}]} {
    for {set y $origin_y} {$y <= $last_y + 1e-6} {set y [expr {$y + $settings(bump_pitch)}]} {
      lappend centers [list $x $y]
    }
  }
  return $centers
}

# Keep the hand-built clock buffers and route their nets wide on the top layers
# They are named clock_NAME_buffer and drive clock_NAME. The trunk, the H and
# the delay ahead of the root get the wide rule, three times the minimum
# width, since the kit bars even multiples of it on M4 to M7. The spine's delay line stays
# on the tree builder's rules, and its last net is left free for the tree.
proc keep_clock_trunk {} {
  global settings
  set block [ord::get_db_block]
  if {[[ord::get_db_tech] findNonDefaultRule clock_trunk] eq "NULL" && [$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width *3 -spacing *2
  }
  foreach inst [$block getInsts] {
    if {![string match clock_*_buffer [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    set net [[$inst findITerm Y] getNet]
    if {[string match clock_spine* [$net getName]]} continue
    set_dont_touch [get_nets [$net getName]]
    set_net_routing -layers $settings(trunk_layers) [get_nets [$net getName]]
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Write the clock arrivals of a stage at every corner
# Register arrivals are the mean of early and late. Inside an engine the
# registers lie between the pin's arrival plus the earliest and plus the latest
# internal latency. Skew is the spread over every register of the cluster, and
# insertion the latest arrival, both on clk.
proc report_clock_arrivals {stage} {
  global build settings
  file mkdir $build/reports
  set report [open $build/reports/${stage}_clock.txt w]
  foreach corner $settings(timing_corners) {
    puts $report "$corner"
    lassign [engine_clock_latency $corner [engine_pin_slew]] internal_min internal_max
    set lowest 1e9
    set highest -1e9
    set latest -1e9
    set pin_mids {}
    foreach pin [lsort [get_pins -of_objects [get_cells -filter "ref_name == $settings(engine_master)" *] -filter "name == clk"]] {
      lassign [engine_pin_clock $pin $corner] early late slew
      set mid [expr {($early + $late) / 2.0}]
      lappend pin_mids $mid
      puts $report [format "  %-16s early %6.1f  late %6.1f  slew %5.1f  registers %6.1f to %6.1f%s" \
        [get_full_name $pin] $early $late $slew [expr {$mid + $internal_min}] [expr {$mid + $internal_max}] \
        [expr {[engine_pin_inside $corner $early $late] ? "" : "  outside the window"}]]
      set lowest [expr {min($lowest, $mid + $internal_min)}]
      set highest [expr {max($highest, $mid + $internal_max)}]
      set latest [expr {max($latest, $late + $internal_max)}]
    }
    puts $report [format "  engine pins' mid arrivals %.1f to %.1f, %.1f ps apart" [tcl::mathfunc::min {*}$pin_mids] \
      [tcl::mathfunc::max {*}$pin_mids] [expr {[tcl::mathfunc::max {*}$pin_mids] - [tcl::mathfunc::min {*}$pin_mids]}]]
    puts $report [format "  engine internal latency %.1f to %.1f at a pin slew of %.1f" $internal_min $internal_max \
      [engine_pin_slew]]
    foreach clock {clk hclk} {
      set mids {}
      set lates {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
          lappend mids [expr {($early + $late) / 2.0}]
          lappend lates $late
        }
      }
      set low [tcl::mathfunc::min {*}$mids]
      set high [tcl::mathfunc::max {*}$mids]
      puts $report [format "  %-4s spine registers %5d  %6.1f to %6.1f, mean %6.1f, latest late %6.1f" $clock \
        [llength $mids] $low $high [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] [tcl::mathfunc::max {*}$lates]]
      if {$clock eq "clk"} {
        set lowest [expr {min($lowest, $low)}]
        set highest [expr {max($highest, $high)}]
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$lates])}]
      }
    }
    puts $report [format "  clk cluster-wide: skew %.1f ps, insertion %.1f ps (late)" [expr {$highest - $lowest}] $latest]
  }
  close $report
  puts [exec cat $build/reports/${stage}_clock.txt]
}

# Early and late arrival of the rising clock at an engine clock pin, and its slew, at a corner
proc engine_pin_clock {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    flow_error "no clock arrival at [get_full_name $pin] at $corner"
  }
  set name [get_full_name $pin]
  with_output_to_variable text [list report_checks -path_delay max -rise_through $pin -scenes $corner -fields slew -digits 3]
  if {![regexp "\n\\s*(\[\\d.\]+)\\s+\[-\\d.\]+\\s+\[-\\d.\]+ \\^ [string map {[ \\[ ] \\]} $name] \\(" $text -> slew]} {
    flow_error "no clock slew at $name at $corner"
  }
  list $early $late $slew
}

# Whether an engine pin's arrivals lie inside the budget's latency window
# The window is that of budget revision 2, which flat timing of the routed
# layouts judges. The global route's estimates came out earlier than that
# judgement at release 1.1, by the settings' route shift for each corner and
# edge, so a stage that names itself in FLOW_PIN_SHIFT adds that shift first.
proc engine_pin_inside {corner early late} {
  global settings
  if {![dict exists $settings(engine_pin_window) $corner]} {
    return 1
  }
  lassign [dict get $settings(engine_pin_window) $corner] window_early window_late
  lassign [engine_pin_shift $corner] shift_early shift_late
  expr {$early + $shift_early >= $window_early && $late + $shift_late <= $window_late}
}
proc engine_pin_shift {corner} {
  global settings
  if {[info exists ::engine_pin_shift_on] && $::engine_pin_shift_on && [dict exists $settings(engine_pin_route_shift) $corner]} {
    return [dict get $settings(engine_pin_route_shift) $corner]
  }
  list 0.0 0.0
}

# Stop when an engine clock pin leaves its latency window at any corner
proc check_engine_pins {stage} {
  global settings
  set outside {}
  foreach corner $settings(timing_corners) {
    lassign [engine_pin_shift $corner] shift_early shift_late
    foreach pin [lsort [get_pins -of_objects [get_cells -filter "ref_name == $settings(engine_master)" *] -filter "name == clk"]] {
      lassign [engine_pin_clock $pin $corner] early late slew
      if {![engine_pin_inside $corner $early $late]} {
        lappend outside [format "%s at %s: %.1f to %.1f ps (%.1f to %.1f ps with the route shift), window %s ps" \
          [get_full_name $pin] $corner $early $late [expr {$early + $shift_early}] [expr {$late + $shift_late}] \
          [join [dict get $settings(engine_pin_window) $corner] " to "]]
      }
    }
  }
  if {[llength $outside]} {
    puts [join $outside \n]
    flow_error "[llength $outside] engine clock pin arrivals outside the latency window at $stage"
  }
  puts "engine clock pins: inside the latency window at every corner"
}

# Stop on a gap in the constraints behind the tree
# Behind the tree the port budgets refer to a register's clock pin, and the
# timer then counts an input port that drives nothing as an unconstrained
# endpoint. The AHB-Lite inputs that the RTL leaves unread (burst, protection,
# lock, the low address bits and most of the write data) are such ports, so
# they are left out here and every other gap stops the flow.
proc check_cluster_constraints {stage} {
  global build
  file mkdir $build/reports
  set report $build/reports/${stage}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report
  set unread {}
  foreach port [all_inputs] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      lappend unread [get_full_name $port]
    }
  }
  set gaps {}
  foreach line [split [exec cat $report] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} continue
    if {$line in $unread} continue
    lappend gaps $line
  }
  if {[llength $gaps]} {
    puts [join $gaps \n]
    flow_error "constraints leave gaps, see $report"
  }
  puts "constraints: no gaps ([llength $unread] unread inputs left out)"
}
