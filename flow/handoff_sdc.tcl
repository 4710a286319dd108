# Constraints of a finished level written out for one mode and one corner
# The constraints of both levels take their port budgets against the mean clock
# arrival of the layout, through a helper that the sign-off provides and that
# is not handed off. Read here at one corner behind the routed clock tree, with
# the level's own parasitics and, at the cluster, the engine's view of that
# corner, they are written back with every command resolved, so that a chip
# can read them without the helper. The reference pins that the helper chose
# stand in them by name. This step runs in OpenROAD, from the final DEF (see
# the tools' notes on writing constraints).
source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)

read_views $corner
read_layout_views
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
file mkdir [file dirname $out]
write_sdc -no_timestamp $out.new

# Clock periods come back from the timer's own units a hair short (940.9999
# for 941), so they are rounded to the femtosecond that the SDC was written in.
set channel [open $out.new]
set lines [split [read $channel] \n]
close $channel
set rounded {}
foreach line $lines {
  if {[regexp {^(create_clock .*-period )([0-9.]+)( .*)$} $line -> head period tail]} {
    set line "$head[format %.4f [expr {round($period * 1000.0) / 1000.0}]]$tail"
  }
  lappend rounded $line
}
set channel [open $out w]
puts -nonewline $channel [join $rounded \n]
close $channel
file delete $out.new
puts "constraints of $level in $mode at $corner written to $out"
