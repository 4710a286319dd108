# Clock tree
source [file join [file dirname [info script]] common.tcl]
open_corners 7_detail 0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $settings(sram_clock_buffer)]

# Buffer every port
# The sign-off wants a buffer between each port that switches and the logic,
# and the output buffers also lengthen the short paths to the outputs.
buffer_ports -inputs -outputs

# Give each SRAM a clock buffer at its clock pins
# Each SRAM clock pin loads 25 fF, so a leaf net that takes two SRAMs after
# the tree runs over 200 ps late. With a buffer of its own in front, the tree
# builder balances the SRAM pins like a gated branch of the register tree, and
# the macros are clocked with their registers rather than early on a tree of
# their own.
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $settings(sram_master)} continue
  set pins [lmap name $settings(sram_clock_pins) { $inst findITerm $name }]
  set root [[lindex $pins 0] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net

  # Stand the buffer in the channel beside the pins, clear of the halo
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set reach [expr {round(([lindex $settings(macro_halo) 0] + 0.5) * $dbu)}]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $reach - [$buffer_master getWidth] : [$box xMax] + $reach}]
  $buffer setLocation $x [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
puts "SRAM clock buffers: $index"

# Build the tree
clock_tree_synthesis

# Read the constraints again behind the tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 8_tree

# Repair slew, load and setup
repair_design
repair_timing -setup

# Repair hold at every corner
# The delay cells are barred elsewhere and freed for hold alone. Every input
# port needs about 110 ps of hold delay behind the budget's latency window,
# and they give it with about half the cells that buffers take.
unset_dont_use $settings(hold_cells)
port_hold tight
repair_timing -hold -hold_margin $settings(hold_margin) -max_buffer_percent $settings(hold_buffer_percent)
port_hold written
set_dont_use $settings(hold_cells)

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners 8_cts
check_constraints 8_cts

save_stage 8_cts
