# Cluster clock tree
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ser_cluster layout.tcl]
open_corners 7_detail 0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the point at a distance along a path of corners
proc point_along {corners distance} {
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step && $step > 0} {
      set share [expr {double($distance) / $step}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return $to
}

# Put a buffer in front of load pins
# The buffer and its output net take the given name.
proc add_clock_buffer {master loads name location} {
  global dbu
  set pins [lmap pin $loads { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
  set buffer [insert_buffer -buffer_cell $master -load_pins $pins -buffer_name $name -net_name $name \
    -location [lmap value $location { expr {double($value) / $dbu} }]]
  $buffer rename clock_${name}_buffer
  [[$buffer findITerm Y] getNet] rename clock_$name
  return $buffer
}

# Mid arrival of the rising clock at a pin, between early and late
proc mid_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    flow_error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Mean of the engine clock pins, and of the spine's registers
proc engine_pin_arrival {scene} {
  set arrivals [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == $::settings(engine_master)" *] -filter "name == clk"] {
    mid_arrival $pin $scene
  }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
proc spine_arrival {scene} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend arrivals [mid_arrival $pin $scene]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Delay load pins with buffers until a mean arrival reaches a target
# The first buffer goes in front of the given loads, and each later one in
# front of all that the last one drives. A buffer is added while it brings
# the mean closer to the target.
proc delay_to_target {master loads name target measure location} {
  global settings
  set arrival [{*}$measure]
  set step $settings(clock_delay_step)
  set added 0
  while {$target - $arrival > $step / 2.0} {
    if {$added == $settings(clock_delay_limit)} {
      puts [format "%s: stopped at %d buffers, %.1f ps short of %.1f ps" $name $added [expr {$target - $arrival}] $target]
      break
    }
    set net [[lindex $loads 0] getNet]
    unset_dont_touch [lmap pin $loads { get_cells [[$pin getInst] getName] }]
    unset_dont_touch [get_nets [$net getName]]
    set buffer [add_clock_buffer $master $loads ${name}_$added $location]
    keep_clock_trunk
    set loads [lmap pin [[[$buffer findITerm Y] getNet] getITerms] { expr {[$pin isOutputSignal] ? [continue] : $pin} }]
    incr added
    estimate_parasitics -placement
    set before $arrival
    set arrival [{*}$measure]
    set step [expr {max($arrival - $before, 1.0)}]
  }

  # Size the last buffer for the arrival nearest the target
  if {$added} {
    unset_dont_touch [get_cells [$buffer getName]]
    set best [list [expr {abs($arrival - $target)}] [[$buffer getMaster] getName]]
    foreach master $settings(clock_delay_sizes) {
      replace_cell [get_cells [$buffer getName]] $master
      estimate_parasitics -placement
      set arrival [{*}$measure]
      if {abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $master]
      }
    }
    replace_cell [get_cells [$buffer getName]] [lindex $best 1]
    set_dont_touch [get_cells [$buffer getName]]
    estimate_parasitics -placement
    set arrival [{*}$measure]

    # Take the last buffer out again where the mean lay nearer the target
    # without it: its smallest size may delay by more than the first step
    # that the settings estimate
    if {abs($before - $target) <= abs($arrival - $target)} {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      set loads [lmap pin [$output getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
      unset_dont_touch [concat [list [get_cells [$buffer getName]]] [lmap pin $loads { get_cells [[$pin getInst] getName] }]]
      unset_dont_touch [get_nets [list [$input getName] [$output getName]]]
      foreach pin $loads {
        $pin disconnect
        $pin connect $input
      }
      set block [ord::get_db_block]
      odb::dbInst_destroy [$block findInst [$buffer getName]]
      odb::dbNet_destroy [$block findNet [$output getName]]
      keep_clock_trunk
      incr added -1
      estimate_parasitics -placement
      set arrival [{*}$measure]
      puts [format "%s: the last buffer taken out, %.1f ps nearer without it" $name \
        [expr {[lindex $best 0] - abs($arrival - $target)}]]
    }
  }
  puts [format "%s: %d buffers, mean arrival %.1f ps against %.1f ps" $name $added $arrival $target]
}

# Buffer the ports
# Every port that switches gets its own buffer beside the pin. The clock
# inputs and the test ports held by case analysis get none.
buffer_ports -buffer_cell $settings(port_buffer)

# Give the ingress data and hresetn their hold delay at the port
# Each ingress data bit goes straight into both entries of its queue's skid
# buffer and needs tens of ps of hold delay at FF, since its budget starts at
# the mean clock arrival. A delay cell as the port's buffer gives that once
# for both entries, where hold repair would pad each entry on its own. hresetn
# needs the same for its removal check in shift, which hold repair on the
# functional constraints does not see.
set count 0
foreach port [get_ports $settings(delayed_inputs)] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    replace_cell $cell $settings(port_delay_cell)
    set_dont_touch $cell
    incr count
  }
}
puts "port buffers on delay cells: $count"

# Keep hold delay off the trunks of setup-critical inputs
# Each egr_ready bit fans out from its port buffer both to registers near the
# port that need hold delay at FF (the counters' event flags, egress_valid)
# and through the order unit's record logic, the cluster's worst setup paths.
# Hold repair padded the trunk between the port and its buffer, or behind the
# buffer, and so delayed every branch (release 1.2's worst setup path ran
# through such a buffer). The nets from each such port to its buffer, and
# from the buffer to its loads, are kept as they are, so that hold repair
# pads only the branches that need it.
if {[info exists settings(hold_free_inputs)]} {
  set count 0
  foreach port [get_ports $settings(hold_free_inputs)] {
    set net [get_nets -of_objects $port]
    set_dont_touch $net
    incr count
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set_dont_touch [get_nets -of_objects $output]
        incr count
      }
    }
  }
  puts "nets kept free of hold delay: $count"
}

# Find the engines, their clock pins and the spine between them
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $settings(engine_master)} {
    lappend engines $inst
  }
}
if {[llength $engines] != 4} {
  flow_error "expected four engines, found [llength $engines]"
}
set spine_west -1e9
set spine_east 1e9
set pin_heights {}
foreach inst $engines {
  set box [$inst getBBox]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  dict set engine_pin [$inst getName] [list $x $y]
  lappend pin_heights $y
  if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set root_x [expr {($spine_west + $spine_east) / 2}]
set root_y [expr {round([tcl::mathop::+ {*}$pin_heights] / 4.0)}]
puts [format "clock root at %.3f %.3f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Lay the trunk from the clock pin to the root
# It runs east along the middle of the south margin, then north up the middle
# of the spine, with a buffer at the pin, one at least every trunk spacing and
# the root buffer at the end.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [$port_box xMax]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_y [expr {[[$block getCoreArea] yMin] + round($settings(south_margin) / 2.0 * $dbu)}]
set corners [list [list $port_x $port_y] [list $port_x $trunk_y] [list $root_x $trunk_y] [list $root_x $root_y]]
set length 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set segments [expr {int(ceil(double($length) / ($settings(trunk_spacing) * $dbu)))}]
set loads [[$block findNet clk] getITerms]
set hand_buffers {}
for {set index 0} {$index <= $segments} {incr index} {
  set along [expr {$index == 0 ? round(1.0 * $dbu) : double($length) * $index / $segments}]
  set name [expr {$index == $segments ? "root" : "trunk_$index"}]
  lappend hand_buffers [add_clock_buffer $settings(clock_buffer) $loads $name [point_along $corners $along]]
}
set root_buffer [lindex $hand_buffers end]
set root_net [[$root_buffer findITerm Y] getNet]
puts "trunk: [expr {$segments + 1}] buffers over [format %.1f [expr {double($length) / $dbu}]] um"

# Branch to the engine clock pins
# Each engine clock pin gets a buffer of its own, which the root drives over
# an H on the trunk's layers and rule. It stands in the spine beside the pin,
# just clear of the engine's halo, so that only a few um of wire and the pin
# load it, and is sized below as the smallest that gives the pin the slew
# that the settings ask at SS.
set pin_buffers {}
foreach inst $engines {
  lassign [dict get $engine_pin [$inst getName]] x y
  set box [$inst getBBox]
  set clearance [expr {round(([lindex $settings(macro_halo) 0] + $settings(engine_pin_buffer_gap)) * $dbu)}]
  set x [expr {[$box xMax] < $root_x ? [$box xMax] + $clearance : [$box xMin] - $clearance}]
  set buffer [add_clock_buffer [lindex $settings(engine_pin_buffers) end] [list [$inst findITerm clk]] \
    pin_[$inst getName] [list $x $y]]
  lappend hand_buffers $buffer
  lappend pin_buffers $buffer
}

# Start the spine's delay line at the root
# Every other load of the root, registers and clock gates, moves behind it.
set hand_names [lmap buffer $hand_buffers { $buffer getName }]
set spine_loads {}
foreach pin [$root_net getITerms] {
  if {![$pin isOutputSignal] && [[$pin getInst] getName] ni $hand_names} {
    lappend spine_loads $pin
  }
}
set spine_buffer [add_clock_buffer $settings(clock_delay_buffer) $spine_loads spine \
  [list $root_x [expr {$root_y + round(2.0 * $dbu)}]]]
puts "spine loads behind the delay line: [llength $spine_loads]"

# Keep the hand-built buffers and route the trunk wide on the top layers
# The spine's net stays free for the tree builder.
set_extraction_rules_file $platform/rcx_patterns.rules
keep_clock_trunk
detailed_placement

# Size the engine pin buffers on the trunk's layers and rule
estimate_parasitics -placement
foreach buffer $pin_buffers {
  set name [$buffer getName]
  set pin [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"]
  unset_dont_touch [get_cells $name]
  foreach master $settings(engine_pin_buffers) {
    replace_cell [get_cells $name] $master
    estimate_parasitics -placement
    set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
    if {$slew <= $settings(engine_pin_slew)} break
  }
  set_dont_touch [get_cells $name]
  puts [format "%s: %s, slew %.1f ps at %s (%.1f ps asked)" $name $master $slew [get_full_name $pin] $settings(engine_pin_slew)]
}

# Build the trees of the spine and of hclk
# The tree builder starts below the hand-built nets, which it leaves alone,
# and balances the branches behind the clock gates against the rest.
clock_tree_synthesis -buf_list $settings(tree_buffers) -max_skew $settings(clock_max_skew)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the spine against the engines
# The spine's registers are to be clocked at the middle of the engine's
# internal latency after the engine pins, as the engine's timing view gives
# it, or its own clock tree report while the view has ideal clocks. If the
# spine is later than that by more than its allowance, a strong buffer in
# front of the H delays both engine rows. The spine's delay line then takes
# up what is left in finer steps.
# The engine rows are never delayed past the pins' target, since the engine's
# latency window binds its boundary timing and the spine's lateness does not:
# a spine later than its allowance is left to the timing repair and sign-off.
set internal [expr {[tcl::mathop::+ {*}[engine_clock_latency SS [engine_pin_slew]]] / 2.0}]
set branch_loads [lmap buffer $pin_buffers { $buffer findITerm A }]
delay_to_target $settings(clock_buffer) $branch_loads engine_delay \
  [expr {min([spine_arrival SS] - $internal - $settings(spine_lateness), $settings(engine_pin_target))}] \
  {engine_pin_arrival SS} [list $root_x [expr {$root_y - round(2.0 * $dbu)}]]
set tree_loads [lmap pin [[[$spine_buffer findITerm Y] getNet] getITerms] { expr {[$pin isOutputSignal] ? [continue] : $pin} }]
delay_to_target $settings(clock_delay_buffer) $tree_loads spine_delay [expr {[engine_pin_arrival SS] + $internal}] \
  {spine_arrival SS} [list $root_x [expr {$root_y + round(2.0 * $dbu)}]]

# Bring the engine pins into their latency window
# Buffers in front of the root delay the engines and the spine alike.
delay_to_target $settings(clock_delay_buffer) [list [$root_buffer findITerm A]] trunk_delay \
  $settings(engine_pin_target) {engine_pin_arrival SS} [list $root_x [expr {$root_y - round(4.0 * $dbu)}]]

# Size the root for the pins' arrival, where the settings give root_sizes
# A delay buffer moves the pins by about 20 ps, the root's own size by a few,
# so the root takes the size whose pins lie nearest the target. The root
# drives both the engine pins' buffers and the spine's delay line, so the
# spine moves with the pins.
if {[info exists settings(root_sizes)]} {
  set name [$root_buffer getName]
  unset_dont_touch [get_cells $name]
  set best {}
  foreach master $settings(root_sizes) {
    replace_cell [get_cells $name] $master
    estimate_parasitics -placement
    set arrival [engine_pin_arrival SS]
    if {![llength $best] || abs($arrival - $settings(engine_pin_target)) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $settings(engine_pin_target))}] $master $arrival]
    }
  }
  replace_cell [get_cells $name] [lindex $best 1]
  set_dont_touch [get_cells $name]
  estimate_parasitics -placement
  puts [format "root: %s, engine pins' mean arrival %.1f ps against %.1f ps" [lindex $best 1] \
    [engine_pin_arrival SS] $settings(engine_pin_target)]
}
detailed_placement
estimate_parasitics -placement
puts [format "spine: mean arrival %.1f ps at SS, %.1f ps after the engines' middle (allowance %.1f ps)" \
  [spine_arrival SS] [expr {[spine_arrival SS] - [engine_pin_arrival SS] - $internal}] $settings(spine_lateness)]
report_clock_arrivals 8_tree

# Read the constraints again behind the tree
# The port budgets now count from the registers' mean clock arrival.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew, load and setup
# The constraints hold scan_en at 0, and the repair passes constant nets by,
# so the case analysis is lifted while the scan enable tree is repaired.
unset_case_analysis [get_ports $settings(scan_enable)]
repair_design
set_case_analysis 0 [get_ports $settings(scan_enable)]
repair_timing -setup -setup_margin $settings(setup_margin)

# Repair hold at every corner
# The hold cells are barred elsewhere and freed for hold alone.
unset_dont_use $settings(hold_cells)
port_hold tight
repair_timing -hold -hold_margin $settings(hold_margin) -max_buffer_percent $settings(hold_buffer_percent)
port_hold written
set_dont_use $settings(hold_cells)

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners 8_cts
report_clock_arrivals 8_cts
check_cluster_constraints 8_cts

save_stage 8_cts
