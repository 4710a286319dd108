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
file rename -force $out.new $out
puts "constraints of $level in $mode at $corner written to $out"
