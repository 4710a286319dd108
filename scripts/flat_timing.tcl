# Flat timing across both levels

set check flat_timing
source [file join [file dirname [info script]] flat_design.tcl]
set mode [setting FLAT_MODE]
set clocks [setting FLAT_CLOCKS propagated]
set margin [setting FLAT_BOUNDARY_MARGIN 25]
if {$mode ni {func shift}} {
  flat_fail "no such mode $mode"
}
if {$clocks ni {propagated ideal}} {
  flat_fail "clocks must be propagated or ideal, not $clocks"
}

# Read the constraints
# Propagated clocks need a tree at every level. Ideal clocks serve before the
# trees are built and leave every clock arrival at the clock edge.
if {$clocks eq "propagated" && [llength $untreed]} {
  flat_fail "no clock tree is built at [join $untreed {, }], so clocks cannot be propagated"
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set sdc [setting FLAT_SDC constraints/$design.$mode.sdc]
puts "$check: reading $sdc with $clocks clocks, after [elapsed]"
if {![file isfile $sdc]} {
  flat_fail "constraints are missing: $sdc"
}
if {[catch {read_sdc $sdc} message]} {
  flat_fail "$sdc does not read: $message"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Time the whole design
puts "$check: timing $design in $mode at $corner, after [elapsed]"
set summary {}
foreach {check_name side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    flat_fail "no timed path for $check_name"
  }
  dict set summary $check_name [list $worst [total_negative_slack -$side]]
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap input_pin} -digits 1 \
    > $out/$check_name.txt
  if {$worst < 0 && $design eq "ser_cluster"} {
    problem [format "%s slack %.1f ps at %s in %s" $check_name $worst $corner $mode]
  }
}
puts "$check: timed, after [elapsed]"

# Port groups of the engine boundary
set groups {
  ingress   input  {in_valid in_last in_data*}
  in_ready  output {in_ready}
  egress    output {out_valid out_last out_error out_bytes* out_data*}
  out_ready input  {out_ready}
  events    output {evt_*}
  reset     input  {rst_n}
  scan_in   input  {scan_in*}
  scan_out  output {scan_out*}
}

# Exception: the scan ports are false paths for setup in functional mode, in
# both levels' constraints. scan_en is held constant in both modes and has no
# timed path, so it stands in no group.
set untimed {}
if {$mode eq "func"} {
  set untimed {scan_in,setup scan_out,setup}
}

# Worst path of a port group
# Returns its slack and, at the cell pin inside the engine next to the port,
# the arrival and the required time, all in ps from the cluster's clock edge,
# then the path's start and end.
proc boundary_path {pins direction side prefix} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  if {$prefix ne ""} {
    set option -through
  }
  set worst {}
  foreach end [find_timing_paths $option $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $end]
    }
  }
  if {$worst eq ""} {
    return {}
  }
  lassign $worst slack end
  set points [get_property $end points]
  set names [lmap point $points { get_full_name [get_property $point pin] }]
  if {$prefix eq ""} {
    set index [expr {$direction eq "input" ? 1 : [llength $points] - 2}]
  } elseif {$direction eq "input"} {
    set index [lsearch -glob $names $prefix/*]
  } else {
    set index [lindex [lsearch -all -glob $names $prefix/*] end]
  }
  if {$index < 0 || $index eq ""} {
    flat_fail "no cell pin inside the engine on the worst $side path through [lindex $names 0]"
  }
  set arrival [get_property [lindex $points $index] arrival]
  set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  list $slack [lindex $names $index] $arrival $required [lindex $names 0] [lindex $names end]
}

# Engine alone: boundary figures and the budget in force
if {$design eq "ser_engine"} {
  write_sdc -digits 1 $out/constraints.sdc
  set channel [open $out/constraints.sdc]
  set lines [split [read $channel] \n]
  close $channel
  set budget {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay ([-\d.]+) .*-(min|max) .*get_ports \{([^\}]+)\}} $line -> \
        direction delay side port]} {
      dict set budget $port $side $delay
    }
  }
  set table [open $out/boundary.tsv w]
  puts $table "group\tcheck\tslack\tpin\tarrival\trequired\tbudget"
  foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    foreach {check_name side} {setup max hold min} {
      set path [boundary_path $ports $direction $side ""]
      if {$path eq ""} {
        if {"$group,$check_name" ni $untimed} {
          problem "the engine alone has no $check_name path at its $group ports"
        }
        continue
      }
      lassign $path slack pin arrival required start end
      set port [expr {$direction eq "input" ? $start : $end}]
      if {![dict exists $budget $port $side]} {
        flat_fail "no $side $direction delay on $port in $sdc"
      }
      puts $table [join [list $group $check_name [format %.1f $slack] $pin [format %.1f $arrival] [format %.1f $required] \
        [dict get $budget $port $side]] \t]
    }
  }
  close $table

  # Keep the budget's clock latency window for the flat sessions
  set window {}
  foreach edge {early late} {
    set found [lsearch -inline -regexp $lines "^set_clock_latency -source -$edge \[-\\d.\]+ "]
    if {![regexp {^set_clock_latency -source -\S+ ([-\d.]+) } $found -> latency]} {
      flat_fail "no -source -$edge clock latency in $sdc"
    }
    lappend window $latency
  }
  set channel [open $out/window.tsv w]
  puts $channel [join $window \t]
  close $channel
  set summary_line [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" {*}[dict get $summary setup] {*}[dict get $summary hold]]
  puts "$check: engine alone, $mode at $corner: $summary_line"
  puts [exec column -t -s \t $out/boundary.tsv]
  if {[llength $problems]} {
    flat_fail "[llength $problems] misses, see above"
  }
  puts "$check: PASS, boundary figures of the engine alone in $mode at $corner"
  exit 0
}

# Read the engine's own figures
set alone_file [setting FLAT_ALONE]
if {![file isfile $alone_file]} {
  flat_fail "the engine's own boundary figures are missing: $alone_file"
}
set alone {}
set channel [open $alone_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] group check_name slack pin arrival required budget
  dict set alone $group $check_name [list $slack $pin $arrival $required $budget]
}
close $channel

# Compare each instance's boundary with the engine alone
# The delay that the engine's budget would need to show the flat slack is
# the budget moved by the difference, later for setup and earlier for hold.
puts "$check: comparing the boundary of every engine, after [elapsed]"
set rows {}
set budget_rows {}
foreach {group direction patterns} $groups {
  foreach {check_name side} {setup max hold min} {
    if {![dict exists $alone $group $check_name]} {
      if {"$group,$check_name" ni $untimed} {
        problem "no $check_name figure of the engine alone for $group"
      }
      continue
    }
    lassign [dict get $alone $group $check_name] alone_slack alone_pin alone_arrival alone_required budget
    set row [list $group $check_name $alone_slack]
    foreach engine $engines {
      set pins [get_pins [lmap pattern $patterns { string cat $engine/ $pattern }]]
      set path [boundary_path $pins $direction $side $engine]
      if {$path eq ""} {
        problem "no $check_name path through the $group pins of $engine"
        lappend row - -
        continue
      }
      lassign $path slack pin arrival required start end
      set below [expr {$alone_slack - $slack}]
      set mark ""
      if {$below > $margin} {
        set mark " MISS"
        problem [format "%s %s %s slack %.1f ps is %.1f ps below the engine alone" $engine $group $check_name $slack $below]
      }
      lappend row [format %.1f $slack] [format %.1f%s $below $mark]
      set seen [expr {$side eq "max" ? $budget + $below : $budget - $below}]
      lappend budget_rows [list $engine $group $direction $check_name [format %.1f $arrival] [format %.1f $required] \
        $budget [format %.1f $seen] $pin $start $end]
    }
    lappend rows $row
  }
}


# Clock arrival at each engine's clock pin
# It is taken at the first cell inputs behind the pin, at the early and late
# edge, against the engine's latency window. Ideal clocks have no arrival
# there.
set window_file [setting FLAT_WINDOW [file join [file dirname $alone_file] window.tsv]]
if {![file isfile $window_file]} {
  flat_fail "the engine budget's clock window is missing: $window_file"
}
set channel [open $window_file]
set window [split [string trim [read $channel]] \t]
close $channel
if {[llength $window] != 2 || ![string is double -strict [lindex $window 0]] || ![string is double -strict [lindex $window 1]]} {
  flat_fail "unparsed clock window in $window_file"
}
lassign $window window_early window_late
set clock_rows {}
foreach engine $engines {
  if {$clocks eq "ideal"} {
    lappend clock_rows [list $engine ideal ideal]
    continue
  }
  set loads [engine_clock_loads $engine]
  if {![llength $loads]} {
    flat_fail "no clock reaches $engine"
  }
  set early [lmap load $loads { get_property [get_pins $load] arrival_min_rise }]
  set late [lmap load $loads { get_property [get_pins $load] arrival_max_rise }]
  set early [tcl::mathfunc::min {*}$early]
  set late [tcl::mathfunc::max {*}$late]
  lappend clock_rows [list $engine [format %.1f $early] [format %.1f $late]]
  if {$early < $window_early || $late > $window_late} {
    problem [format "%s clock pin reached from %.1f to %.1f ps, outside the budget's window of %s to %s ps" \
      $engine $early $late $window_early $window_late]
  }
}

# Write the tables
set report [open $out/flat_timing.txt w]
puts $report "Flat timing of $design in $mode at $corner, $clocks clocks"
puts $report ""
puts $report [format "%-6s %10s %12s" check "WNS ps" "TNS ps"]
foreach check_name {setup hold} {
  puts $report [format "%-6s %10.1f %12.1f" $check_name {*}[dict get $summary $check_name]]
}
puts $report ""
puts $report "Boundary slack in ps: the engine alone, and for each instance the flat slack and how far it lies"
puts $report "below the engine alone (a miss is more than $margin ps below)"
set line [format "%-10s %-6s %7s" group check alone]
foreach engine $engines {
  append line [format " %21s" $engine]
}
puts $report $line
foreach row $rows {
  set line [format "%-10s %-6s %7s" {*}[lrange $row 0 2]]
  foreach {slack below} [lrange $row 3 end] {
    append line [format " %8s %-12s" $slack $below]
  }
  puts $report [string trimright $line]
}
puts $report ""
puts $report "Clock at each engine's clock pin in ps (the engine budget's window: $window_early to $window_late)"
foreach row $clock_rows {
  puts $report [format "%-12s early %8s  late %8s" {*}$row]
}
close $report

set report [open $out/budget.txt w]
puts $report "Engine ports in the flat context of $design, $mode at $corner, $clocks clocks"
puts $report "Arrival and required time in ps from the cluster's clock edge, at the cell pin next to each port,"
puts $report "on the worst path of each group. Seen: the port delay under which the engine alone shows the flat slack."
puts $report ""
puts $report [format "%-12s %-10s %-6s %-6s %9s %9s %8s %8s  %s" instance group dir check arrival required budget seen \
  "pin, path start, path end"]
foreach row $budget_rows {
  puts $report [format "%-12s %-10s %-6s %-6s %9s %9s %8s %8s  %s, %s, %s" {*}$row]
}
close $report
set table [open $out/budget.tsv w]
puts $table [join {instance group direction check arrival required budget seen pin start end} \t]
foreach row $budget_rows {
  puts $table [join $row \t]
}
close $table

# Report the worst paths through each instance's boundary
# Every pin of the port groups counts, so the worst path may run into or out
# of the engine. The path is reported once more between its own start and end
# so that the report holds that one path, not one for each path group.
puts "$check: worst paths through each engine's boundary, after [elapsed]"
foreach engine $engines {
  set pins {}
  foreach {group direction patterns} $groups {
    lappend pins {*}[get_pins -quiet [lmap pattern $patterns { string cat $engine/ $pattern }]]
  }
  set index [lsearch $engines $engine]
  set report [open $out/boundary_$engine.txt w]
  puts $report "Boundary of $engine in $design, $mode at $corner, $clocks clocks"
  puts $report ""
  set paths {}
  foreach {check_name side} {setup max hold min} {
    set worst {}
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} continue
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $end]
      }
    }
    if {$worst eq ""} {
      puts $report [format "%s: %-5s no constrained path" $engine $check_name]
      continue
    }
    lassign $worst slack end
    set points [get_property $end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    puts $report [format "%s: %-5s slack %8.1f ps from %s to %s" $engine $check_name $slack \
      [get_full_name $start_pin] [get_full_name $end_pin]]
    with_output_to_variable text [list report_checks -from $start_pin -through $pins -to $end_pin -path_delay $side \
      -fields {slew cap input_pin} -digits 1]
    lappend paths $check_name $text
  }
  puts $report ""
  puts $report "Boundary slack in ps against the engine alone"
  puts $report [format "%-10s %-6s %7s %7s %s" group check alone flat below]
  foreach row $rows {
    lassign $row group check_name alone_slack
    set slack [lindex $row [expr {3 + 2 * $index}]]
    set below [lindex $row [expr {4 + 2 * $index}]]
    puts $report [string trimright [format "%-10s %-6s %7s %7s %s" $group $check_name $alone_slack $slack $below]]
  }
  foreach {check_name text} $paths {
    puts $report ""
    puts $report "Worst $check_name path"
    puts $report [string trimright $text]
  }
  close $report
}
puts "$check: boundary reports of every engine in $out"
puts [exec cat $out/flat_timing.txt]
puts "$check: engine port figures for the budget in $out/budget.txt"

if {[llength $problems]} {
  flat_fail "[llength $problems] misses in $mode at $corner"
}
puts "$check: PASS $mode at $corner"
