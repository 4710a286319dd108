# Engine boundary budget, revision 1 (with the earliest arrivals of in_*, rst_n and out_ready from the first flat timing)

# Clock latency window
# The cluster feeds the four engine clock pins from one balanced tree at the
# centre of the spine. The pins get at most 245 ps of the 595 ps insertion
# budget, and 50 ps is left for the spread between the nearest and the farthest
# engine, so every placed context lies inside this window. Before the clock
# tree is built the timer cannot remove the window from paths that start and
# end inside the engine, so until then its late edge stands for both.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_latency -source -early 195 [get_clocks clk]
  set_clock_latency -source -late 245 [get_clocks clk]
} else {
  set_clock_latency -source 245 [get_clocks clk]
}

# Port reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress
# The spine's steering register launches in_* and stands on the spine side of
# the engine pins. Its clock-to-output (about 60 ps at SS), up to 100 um of
# repeated wire (about 150 ps) and 100 ps of skew between spine and engine
# registers come to about 310 ps, which half the period covers with room for
# a longer wire. The engine keeps the other half for its skid buffer and input
# register beside the pins.
# The steering register changes no sooner than its clock-to-output after the
# engine's clock edge: the first flat timing saw the ingress group at least
# 120 ps (FF) after the engine alone assumed, so 50 ps is its earliest arrival.
# Every input otherwise needs about 110 ps of hold delay at FF behind the
# latency window, which the same inputs pay for in setup at SS.
set_input_delay {*}$outside -max 470 [get_ports {in_valid in_last in_data*}]
set_input_delay {*}$outside -min 50 [get_ports {in_valid in_last in_data*}]

# The steering register holds on in_ready through one gate, so in_ready gets the
# same half period.
set_output_delay {*}$outside -max 470 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Egress
# The order unit's receive register captures out_* through its skid buffer
# across the spine. The engine keeps half the period for the drain's output
# register, which stands in its byte slice up to 110 um west of the pins.
set_output_delay {*}$outside -max 470 [get_ports {out_valid out_last out_error out_bytes* out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_last out_error out_bytes* out_data*}]
# out_ready comes from the receive register's ready flop in the spine, so it
# changes no sooner than that flop's clock-to-output after the engine's clock
# edge. The first flat timing of both levels (run E, FF) saw it at least 144 ps
# later than the engine alone assumed, so 50 ps of that is taken as its
# earliest arrival, which its paths into the drain's credit count need for hold.
set_input_delay {*}$outside -max 470 [get_ports out_ready]
set_input_delay {*}$outside -min 50 [get_ports out_ready]

# Events
# The spine's counters register the event pulses before they count, so these
# split the period like the egress.
set_output_delay {*}$outside -max 470 [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]

# Reset
# Each engine's copy of the core reset is registered in the spine beside the
# engine pins, so it arrives early (about 180 ps with skew). The remaining time
# fans the reset out to every register and lets it gate in_ready and out_valid,
# whose 470 ps output budget must fit the same period (250 + gate + 470 + 30).
# The register stands in the spine, so the reset changes no sooner than its
# clock-to-output after the engine's clock edge. The first flat timing of both
# levels (run E, FF) saw it arrive at least 101 ps after the engine alone
# assumed, so 50 ps of that is taken as its earliest arrival. The reset gates
# in_ready, out_valid and the event pulses in the same cycle, and these short
# paths need it for hold at FF.
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 50 [get_ports rst_n]

# Scan
# The chains run from the cluster's scan pins straight to the engine's, so the
# scan ports split the period like the data ports.
set_input_delay {*}$outside -max 470 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Exception: the scan ports are sampled only in shift mode, where they have
# 4.0 ns, so in functional operation their paths are not checked for setup.
# Their hold checks stay.
# The equivalence check runs with scan_en at 0 and proves the stitched netlist
# equal to the RTL, in which scan_in is unread and scan_out is 0, so no
# functional path starts or ends at these ports.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
