# Timing of the cluster from its hand-off views alone
# Reads what chip integration receives, as it would read it: the kit's cells,
# the engine's LEF and its Liberty view of the corner, the cluster's LEF, the
# cluster's netlist, its SPEF of the corner and its constraints of the mode,
# each from the hand-off folder. The engines are timed through their Liberty
# view, as at the cluster's sign-off. Fails on a view that does not read, an
# engine that does not link to its view, nets without parasitics, a missing
# clock, and a negative setup or hold slack.
# Environment: HANDOFF_DIR, HANDOFF_CORNER (SS TT FF), HANDOFF_MODE (func
# shift), HANDOFF_OUT; HANDOFF_SDC_KIND is "source" for the constraints as the
# project keeps them (the default) or "resolved" for those written out for
# the mode and corner; HANDOFF_CLUSTER_SPEF puts another file in place of the
# cluster's SPEF, for the bad-input case.

set check handoff_timing

proc fail {text} {
  puts "$::check: FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc view {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty view $path"
  }
  return $path
}

set handoff [setting HANDOFF_DIR]
set corner [setting HANDOFF_CORNER]
set mode [setting HANDOFF_MODE]
set out [setting HANDOFF_OUT]
if {![dict exists {SS slow TT typical FF fast} $corner]} {
  fail "no such corner $corner"
}
if {$mode ni {func shift}} {
  fail "no such mode $mode"
}
set kind [expr {[info exists ::env(HANDOFF_SDC_KIND)] && $::env(HANDOFF_SDC_KIND) ne "" ? $::env(HANDOFF_SDC_KIND) : "source"}]
if {$kind ni {source resolved}} {
  fail "no such kind of constraints $kind"
}
set liberty_view [dict get {SS slow TT typical FF fast} $corner]
set spef [view [expr {[info exists ::env(HANDOFF_CLUSTER_SPEF)] && $::env(HANDOFF_CLUSTER_SPEF) ne ""
  ? $::env(HANDOFF_CLUSTER_SPEF) : "$handoff/ser_cluster/ser_cluster.$corner.spef"}]]
file mkdir $out

# The kit's views, with the threshold voltages that the layouts use
source flow/ser_engine/settings[expr {[info exists ::env(SER_SETTINGS_SUFFIX)] ? $::env(SER_SETTINGS_SUFFIX) : ""}].tcl
set vts $settings(vt)
source flow/ser_cluster/settings[expr {[info exists ::env(SER_SETTINGS_SUFFIX)] ? $::env(SER_SETTINGS_SUFFIX) : ""}].tcl
set vts [lsort -unique [concat $vts $settings(vt)]]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The hand-off views
# The cluster's LEF is read as a chip would read it, beside the engine's.
if {[catch {
  read_lef [view $handoff/ser_engine/ser_engine.lef]
  read_lef [view $handoff/ser_cluster/ser_cluster.lef]
  read_liberty [view $handoff/ser_engine/ser_engine_$liberty_view.lib]
} message]} {
  fail "a hand-off view does not read: $message"
}
foreach {master width height} {ser_engine 137.268 95.58 ser_cluster 359.694 224.1} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    fail "the hand-off LEF has no macro $master"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "%s: LEF macro %s, %.3f x %.3f um" $check $master \
    [expr {[$found getWidth] / double($dbu)}] [expr {[$found getHeight] / double($dbu)}]]
}
if {[catch {
  read_verilog [view $handoff/ser_cluster/ser_cluster.v]
  link_design ser_cluster
} message]} {
  fail "the cluster's netlist does not link: $message"
}
foreach engine {u_engine_nw u_engine_sw u_engine_ne u_engine_se} {
  set cell [get_cells -quiet $engine]
  if {$cell eq "" || [get_property $cell ref_name] ne "ser_engine" || [get_property $cell is_hierarchical]} {
    fail "$engine is not an instance of the engine's Liberty view"
  }
  if {[get_lib_cells -quiet ser_engine_$liberty_view/ser_engine] eq ""} {
    fail "the engine's view is not the library ser_engine_$liberty_view"
  }
}
puts "$check: ser_cluster linked, four engines on ser_engine_$liberty_view"

# Parasitics
if {[catch {read_spef $spef} message]} {
  fail "$spef does not read: $message"
}
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no count of unannotated drivers in the parasitic annotation report"
}
puts "$check: $unannotated drivers without parasitics, $partial partly annotated"

# Constraints of the mode, then propagated clocks on the routed tree
set ::clock_tree_built 1
set sdc [view [expr {$kind eq "source" ? "$handoff/ser_cluster/constraints/ser_cluster.$mode.sdc"
  : "$handoff/ser_cluster/constraints/resolved/ser_cluster.$mode.$corner.sdc"}]]
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not read: $message"
}
foreach clock {clk hclk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "$sdc defines no clock $clock"
  }
}
set_propagated_clock [all_clocks]

# Worst setup and hold
set misses {}
set summary {}
foreach {name side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    fail "no timed path for $name"
  }
  report_checks -path_delay $side -group_path_count 3 -sort_by_slack -digits 1 > $out/$name.txt
  lappend summary [format "%s %.1f ps" $name $worst]
  if {$worst < 0} {
    lappend misses $name
  }
}
puts "$check: $mode at $corner, $kind constraints: [join $summary {, }]"
# More than a handful of unannotated nets would make the figures estimates.
if {$unannotated + $partial > 10} {
  fail "[expr {$unannotated + $partial}] drivers lack parasitics, more than 10"
}
if {[llength $misses]} {
  fail "negative [join $misses { and }] slack in $mode at $corner"
}
puts "$check: PASS $mode at $corner, $kind constraints"
