# Clock pin of u_engine_ne moved to the latest leaf of the spine's tree

# Find the spine register with the latest clock
set latest {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match u_engine_* [get_full_name $pin]]} continue
  set time [get_property $pin arrival_max_rise]
  if {![llength $latest] || $time > [lindex $latest 0]} {
    set latest [list $time $pin]
  }
}

# Move the engine's clock pin onto that register's clock net
set engine_pin [get_pins u_engine_ne/clk]
set leaf_net [get_nets -of_objects [lindex $latest 1]]
disconnect_pin [get_nets -of_objects $engine_pin] $engine_pin
connect_pin $leaf_net $engine_pin
puts [format "clock_targets: u_engine_ne/clk moved to %s, the clock of %s at %.1f ps" \
  [get_full_name $leaf_net] [get_full_name [lindex $latest 1]] [lindex $latest 0]]
