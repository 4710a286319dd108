# Slews of parallel nets at SS

set check parallel_slews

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

set def [view [setting PARALLEL_DEF]]
set spef [view [setting PARALLEL_SPEF]]
set engine_views [setting PARALLEL_ENGINE_VIEWS]
set net_list [view [setting PARALLEL_NETS]]
set started [clock seconds]

# Read the kit's SS views
source flow/ser_cluster/settings[expr {[info exists ::env(SER_SETTINGS_SUFFIX)] ? $::env(SER_SETTINGS_SUFFIX) : ""}].tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $settings(vt) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
  }
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read the engine's views and the layout
read_lef [view $engine_views/ser_engine.lef]
read_liberty [view $engine_views/ser_engine_slow.lib]
puts "$check: reading $def"
if {[catch {read_def $def} message]} {
  fail "$def does not read: $message"
}
puts "$check: reading $spef, after [expr {[clock seconds] - $started}] s"
if {[catch {read_spef $spef} message]} {
  fail "$spef does not read: $message"
}
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "no count of unannotated drivers in the parasitic annotation report"
}
puts "$check: $unannotated drivers without parasitics"

# Constrain with propagated clocks
set ::clock_tree_built 1
if {[catch {read_sdc constraints/ser_cluster.func.sdc} message]} {
  fail "constraints/ser_cluster.func.sdc does not read: $message"
}
set_propagated_clock [all_clocks]
puts "$check: timing, after [expr {[clock seconds] - $started}] s"

# Collect the nets
# An entry may name a pin instead of a net (u_engine_se/in_data[177]), so that
# the same engine pin can be compared across builds whose nets are named
# differently.
set names {}
set handle [open $net_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend names $line
  }
}
close $handle
if {![llength $names]} {
  fail "$net_list names no net"
}

# Report driver and load slews
puts [format "%-8s %-40s %-44s %9s %9s" kind net pin rise_ps fall_ps]
set missing 0
set done {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    }
  }
  if {$net eq ""} {
    puts [format "%-8s %-40s %s" absent $name "no such net or pin in this layout"]
    incr missing
    continue
  }
  set net_name [get_full_name $net]
  if {$net_name in $done} {
    continue
  }
  lappend done $net_name
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    set kind [expr {$direction eq "output" ? "driver" : "load"}]
    puts [format "%-8s %-40s %-44s %9.1f %9.1f" $kind $net_name [get_full_name $pin] \
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    puts [format "%-8s %-40s %-44s %9.1f %9.1f" port $net_name [get_full_name $port] \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
}

# Put the worst slew of the design beside them
report_check_types -max_slew
puts "$check: [expr {[llength $names] - $missing}] of [llength $names] nets reported, after [expr {[clock seconds] - $started}] s"
