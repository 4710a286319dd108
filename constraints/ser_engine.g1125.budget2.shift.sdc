# Engine boundary budget in scan shift of the 1.125 GHz grade, revision 2
# The 1.0625 GHz grade's (ser_engine.budget2.shift.sdc) with the grade's latency
# window.

# Clock latency window
# The functional budget's windows, by corner.
source [file join [file dirname [info script]] ser_engine.g1125.budget2.latency.sdc]

# Ports
# The tester drives and samples every port 4.0 ns from the shift edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The chains run from the cluster's scan pins across the die to the engine's
# pins and back. Flat timing saw them no later than 4,429 ps at SS.
set_input_delay {*}$outside -max 4700 [get_ports {scan_in* rst_n}]
set_output_delay {*}$outside -max 4700 [get_ports scan_out*]

# In shift the cluster's rst_n pin reaches out_ready through the reset
# synchronizer's bypass and the core's reset tree, which each layout builds
# anew. Flat timing saw it at up to 4,995 ps at SS, and it moved by about
# 400 ps between rebuilds, so the engine takes 5,400 ps for it.
set_input_delay {*}$outside -max 5400 [get_ports out_ready]

# Earliest arrivals and egress hold as in the functional budget.
set_input_delay {*}$outside -min 75 [get_ports {rst_n out_ready in_valid in_last in_data*}]
set_output_delay {*}$outside -min -20 [get_ports {out_valid out_last out_error out_bytes* out_data*}]
