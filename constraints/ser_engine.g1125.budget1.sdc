# Engine boundary budget of the 1.125 GHz grade, revision 1
#
# Derived from the 1.0625 GHz grade's revision 2 (ser_engine.budget2.sdc),
# before any layout of the grade:
# - Every latest input and output delay is scaled by 888/941, the ratio of the
#   periods, and rounded up to the ps: 470 ps becomes 444 (443.5) and the
#   reset's 250 ps becomes 236 (235.9). The spine's side and the engine's side
#   of each port keep their shares of the period, as the cluster's ports do.
# - The earliest arrivals (75 ps) and the egress hold (-20 ps) stay, since they
#   follow the clock tree and the cells' hold, which do not scale with the
#   period.
# - The clock latency window stays revision 2's: the cluster's clock tree is
#   the same design in the same outline, and its insertion does not follow the
#   period.
# - The scan ports' functional delays follow the data ports; shift mode is not
#   on the core clock's period and keeps its own budget.
# The reasons given for each port group below are revision 2's, at 941 ps.

# Clock latency window
source [file join [file dirname [info script]] ser_engine.budget2.latency.sdc]

# Port reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress
# The spine's steering registers launch in_* and stand beside the channel.
# Flat timing saw the group 158.6 to 287.9 ps late at SS against revision 2's
# 470 ps budget, and no sooner than 102.5 ps after the edge at FF, so 75 ps is its
# earliest arrival.
set_input_delay {*}$outside -max 444 [get_ports {in_valid in_last in_data*}]
set_input_delay {*}$outside -min 75 [get_ports {in_valid in_last in_data*}]

# The steering register holds on in_ready through one gate.
set_output_delay {*}$outside -max 444 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Egress
# The order unit's receive registers of u_engine_sw and u_engine_se stand at
# the late end of the spine's clock tree, about 100 ps after those of the north
# engines, and flat timing saw the egress hold of u_engine_sw at SS 6.5 ps
# short of revision 1's budget. The engine therefore holds its egress outputs
# 20 ps after the edge.
set_output_delay {*}$outside -max 444 [get_ports {out_valid out_last out_error out_bytes* out_data*}]
set_output_delay {*}$outside -min -20 [get_ports {out_valid out_last out_error out_bytes* out_data*}]

# out_ready comes from the receive register's ready flop, gated by the core's
# synchronized reset. Flat timing saw it no later than 400.8 ps at SS and no
# sooner than 137.4 ps at FF.
set_input_delay {*}$outside -max 444 [get_ports out_ready]
set_input_delay {*}$outside -min 75 [get_ports out_ready]

# Events
# The spine's counters register the event pulses before they count.
set_output_delay {*}$outside -max 444 [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]

# Reset
# Each engine's copy of the core reset is registered in the spine beside the
# engine pins. Flat timing saw it no later than 161.9 ps at SS and no sooner
# than 104.8 ps at FF. The remaining time fans the reset out and lets it gate
# in_ready, out_valid and the event pulses.
set_input_delay {*}$outside -max 236 [get_ports rst_n]
set_input_delay {*}$outside -min 75 [get_ports rst_n]

# Scan
# The scan ports split the period like the data ports.
set_input_delay {*}$outside -max 444 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Exception: the scan ports are sampled only in shift mode, where they have
# 4.7 ns, so in functional operation their paths are not checked for setup.
# Their hold checks stay. The equivalence check runs with scan_en at 0 and
# proves the stitched netlist equal to the RTL, in which scan_in is unread and
# scan_out is 0, so no functional path starts or ends at these ports.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
