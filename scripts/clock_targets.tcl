# Clock insertion delay and skew across both levels

set check clock_targets
set ::env(FLAT_DESIGN) ser_cluster
source [file join [file dirname [info script]] flat_design.tcl]
set cluster_limit [setting CLOCK_CLUSTER_LIMIT 595]
set engine_limit [setting CLOCK_ENGINE_LIMIT 350]
set skew_limit [setting CLOCK_SKEW_LIMIT 100]

# Stop before any tree is built
if {[llength $untreed]} {
  flat_fail "no clock tree is built at [join $untreed {, }], so insertion delay and skew cannot be measured"
}

# Read the functional constraints with propagated clocks
# The derates are taken out, so every figure is the nominal delay at the corner.
set ::clock_tree_built 1
set sdc constraints/ser_cluster.func.sdc
puts "$check: reading $sdc, after [elapsed]"
if {[catch {read_sdc $sdc} message]} {
  flat_fail "$sdc does not read: $message"
}
set_propagated_clock [all_clocks]
unset_timing_derate

# Apply a change to the timed design
# A bad case of the tests can rewire the clock here.
if {[info exists ::env(CLOCK_HOOK)] && $::env(CLOCK_HOOK) ne ""} {
  puts "$check: applying $::env(CLOCK_HOOK)"
  source $::env(CLOCK_HOOK)
}

# Find every clock sink of clk
# The timer counts only an SRAM's read clock among the registers, so the SRAMs'
# clock pins are taken from the SRAMs themselves and kept apart.
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} {
    lappend registers $pin
  }
}
set srams {}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
  lappend srams {*}[get_pins -of_objects $sram -filter "name == rclk || name == wclk"]
}
puts "$check: [llength $registers] registers and [llength $srams] SRAM clock pins on clk at $corner, after [elapsed]"
if {![llength $registers] || [llength $srams] != 64} {
  flat_fail "expected registers and 64 SRAM clock pins on clk"
}

# Measure each sink from the cluster's clock pin
set root_arrival [get_property $root arrival_max_rise]
set arrival {}
foreach kind {register sram} pins [list $registers $srams] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      flat_fail "no clock arrival at $name"
    }
    set owner ser_cluster
    regexp {^(u_engine_\w+)/} $name -> owner
    dict lappend arrival $owner,$kind [list [expr {$time - $root_arrival}] $name]
  }
}

# Summarize a list of {delay pin} pairs
proc extremes {pairs} {
  set sorted [lsort -real -index 0 $pairs]
  list [lindex $sorted 0] [lindex $sorted end]
}

# Judge every part of the cluster
set rows {}
set every_register {}
foreach owner [list ser_cluster {*}$engines] {
  set pin_arrival 0.0
  if {$owner ne "ser_cluster"} {
    set loads [engine_clock_loads $owner]
    set pin_arrival [expr {[tcl::mathfunc::min {*}[lmap load $loads { get_property [get_pins $load] arrival_max_rise }]] - $root_arrival}]
  }
  set sinks {}
  foreach kind {register sram} {
    if {[dict exists $arrival $owner,$kind]} {
      lappend sinks {*}[dict get $arrival $owner,$kind]
    }
  }
  if {![dict exists $arrival $owner,register]} {
    flat_fail "no register of $owner is clocked by clk"
  }
  lappend every_register {*}[dict get $arrival $owner,register]
  lassign [extremes $sinks] first last
  lassign [extremes [dict get $arrival $owner,register]] first_register last_register
  set spread [expr {[lindex $last_register 0] - [lindex $first_register 0]}]
  if {[lindex $last 0] > $cluster_limit} {
    problem [format "%s: %.1f ps from the cluster's clock pin to %s, over %s ps" $owner [lindex $last 0] [lindex $last 1] $cluster_limit]
  }
  set inside ""
  if {$owner ne "ser_cluster"} {
    set inside [expr {[lindex $last 0] - $pin_arrival}]
    if {$inside > $engine_limit} {
      problem [format "%s: %.1f ps from its clock pin to %s, over %s ps" $owner $inside [lindex $last 1] $engine_limit]
    }
    set inside [format %.1f $inside]
  }
  set sram_count [expr {[dict exists $arrival $owner,sram] ? [llength [dict get $arrival $owner,sram]] : 0}]
  lappend rows [list $owner [llength [dict get $arrival $owner,register]] $sram_count \
    [expr {$owner eq "ser_cluster" ? "" : [format %.1f $pin_arrival]}] [format %.1f [lindex $first 0]] \
    [format %.1f [lindex $last 0]] $inside [format %.1f $spread] [lindex $last 1]]
}

# Skew over every register on clk
lassign [extremes $every_register] first last
set skew [expr {[lindex $last 0] - [lindex $first 0]}]
if {$skew > $skew_limit} {
  problem [format "skew %.1f ps between %s and %s, over %s ps" $skew [lindex $first 1] [lindex $last 1] $skew_limit]
}

# Write the table
set report [open $out/clock_targets.txt w]
puts $report "Clock insertion delay at $corner, in ps from the cluster's clock pin, derates taken out"
puts $report "(limits: $cluster_limit ps to every sink, $engine_limit ps inside an engine, $skew_limit ps of skew over all registers)"
puts $report ""
puts $report [format "%-12s %9s %5s %8s %9s %8s %8s %8s  %s" part registers SRAM "pin" earliest latest inside spread "latest sink"]
foreach row $rows {
  puts $report [format "%-12s %9s %5s %8s %9s %8s %8s %8s  %s" {*}$row]
}
puts $report ""
puts $report [format "Skew over %d registers: %.1f ps, from %.1f ps at %s to %.1f ps at %s" [llength $every_register] $skew \
  [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1]]
close $report
puts [exec cat $out/clock_targets.txt]

if {[llength $problems]} {
  flat_fail "[llength $problems] misses at $corner"
}
puts "$check: PASS at $corner"
