# Engine clock latency window of the 1.125 GHz grade, revision 2
#
# Revision 2's window of the 1.0625 GHz grade (ser_engine.budget2.latency.sdc)
# with the early edge at FF 5 ps earlier. The grade's first flat timing found
# the engine clock pins no sooner than 127.4 ps at FF, 2.4 ps inside that
# window, against 7 ps of room at 1.0625 GHz (132.0 ps), and later layouts of
# the grade's cluster put them at 124.3 to 126.0 ps, where the trunk's
# delay steps of about 14 ps at FF cannot place them with more room. The SS
# window and the late edge at FF stay. The reasons below are revision 2's.

# Clock latency window
# Flat timing of both levels on the final layouts found the engine clock pins
# 213.5 to 248.6 ps after the cluster's clock pin at SS and 132.0 to 154.4 ps
# at FF, with 5% OCV (runs/engine_budget.rst). Each corner gets its own window,
# with about 8 ps of room at either edge. A session that times one corner names
# it in SIGNOFF_CORNER, FLAT_CORNER or FLOW_CORNER. Port delays count from the
# registers' mean clock arrival, so only the window's width moves their slack.
# A session with several corners therefore takes the SS window, which is the
# wider one, and so does the typical corner, which flat timing does not
# measure. Before the clock tree is built the timer cannot remove the window
# from paths inside the engine, so its late edge stands alone.
set latency_windows {SS {205 255} FF {120 160}}
set latency_corner ""
foreach name {SIGNOFF_CORNER FLAT_CORNER FLOW_CORNER} {
  if {[info exists ::env($name)] && [dict exists $latency_windows $::env($name)]} {
    set latency_corner $::env($name)
    break
  }
}
if {$latency_corner ne ""} {
  lassign [dict get $latency_windows $latency_corner] latency_early latency_late
} else {
  lassign [dict get $latency_windows SS] latency_early latency_late
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_latency -source -early $latency_early [get_clocks clk]
  set_clock_latency -source -late $latency_late [get_clocks clk]
} else {
  set_clock_latency -source $latency_late [get_clocks clk]
}
