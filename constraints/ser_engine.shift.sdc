# Serializer engine, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock latency window
# The same window as in functional operation, with its late edge alone before
# the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_latency -source -early 195 [get_clocks clk]
  set_clock_latency -source -late 245 [get_clocks clk]
} else {
  set_clock_latency -source 245 [get_clocks clk]
}

# Scan enabled
# Exception: scan_en is 1 for the whole of shift mode, so every scan flop takes
# its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# Exception: the SRAM has a typical view only, so its arcs carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Ports
# The tester drives and samples every port 4.0 ns from the shift edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
