# Engine boundary budget in scan shift, revision 1

# Clock latency window
# The same window as in functional operation, with its late edge alone before
# the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_latency -source -early 195 [get_clocks clk]
  set_clock_latency -source -late 245 [get_clocks clk]
} else {
  set_clock_latency -source 245 [get_clocks clk]
}

# Ports
# The tester drives and samples every port 4.0 ns from the shift edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The chains run from the cluster's scan pins, which the tester drives 4.0 ns
# from the edge, across the die to the engine's pins, and from the engine's
# scan outputs back to the cluster's; in shift the cluster's rst_n pin reaches
# out_ready through the synchronizer's bypass. The first flat timing saw these
# at up to 4,406 ps (scan) and 4,587 ps (out_ready) at the engine's pins at SS,
# so the engine takes 4,700 ps for them (runs/engine_budget.rst).
set_input_delay {*}$outside -max 4700 [get_ports {scan_in* out_ready rst_n}]
set_output_delay {*}$outside -max 4700 [get_ports scan_out*]

# rst_n comes from a register in the spine, and out_ready from the receive
# register's ready flop or, through the bypass and one gate, from the cluster's
# rst_n pin. Flat timing in shift at FF saw them at least 98 ps (rst_n) and
# 125 ps (out_ready) after the engine alone assumed, so 50 ps is taken as
# their earliest arrival, as in the functional budget.
set_input_delay {*}$outside -min 50 [get_ports {rst_n out_ready}]

# The steering registers launch in_* in shift too (at least 99 ps late at FF).
set_input_delay {*}$outside -min 50 [get_ports {in_valid in_last in_data*}]
