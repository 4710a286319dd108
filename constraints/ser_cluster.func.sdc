# Serializer cluster, functional mode

# Speed grade
# The sign-off configuration's functional mode gives, in ps, the core clock's
# period (SER_CLK_PERIOD_PS) and the latest input and output delays of the
# ingress, egress and core scan ports (SER_PORT_INPUT_PS, SER_PORT_OUTPUT_PS),
# the shares of the period that the chip outside takes; the flow exports the
# same variables from that configuration.
foreach name {SER_CLK_PERIOD_PS SER_PORT_INPUT_PS SER_PORT_OUTPUT_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ser_cluster.func.sdc: $name is not set; the speed grade's sign-off configuration gives it"
  }
}
set core_period $::env(SER_CLK_PERIOD_PS)
set port_input $::env(SER_PORT_INPUT_PS)
set port_output $::env(SER_PORT_OUTPUT_PS)

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock crossings
# Exception: clk and hclk are asynchronous. The queue enables cross through
# two-flop synchronizers and are taken as a word once two samples agree. The
# status word and the counters cross by request and acknowledge handshakes that
# hold each snapshot stable for at least two destination cycles before it is
# taken. Every crossing path is bounded to one core period, so that a bus
# arrives within the window the handshake leaves, and is not checked for hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Test mode held off
# Exception: test_mode and scan_en are 0 in functional operation, so the reset
# synchronizers drive the resets, the scan flops take their data inputs and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# The SRAMs are seen only where the engines are timed flat.
set sram [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram]} {
  set_timing_derate -early 0.90 -cell_delay $sram
  set_timing_derate -late 1.10 -cell_delay $sram
}

# Port reference
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ingress
set_input_delay {*}$core -max $port_input [get_ports {ing_valid* ing_last* ing_data*}]
set_input_delay {*}$core -min 0 [get_ports {ing_valid* ing_last* ing_data*}]
set_output_delay {*}$core -max $port_output [get_ports ing_ready*]
set_output_delay {*}$core -min 0 [get_ports ing_ready*]

# Egress
set_output_delay {*}$core -max $port_output [get_ports {egr_valid* egr_last* egr_error* egr_bytes* egr_data*}]
set_output_delay {*}$core -min 0 [get_ports {egr_valid* egr_last* egr_error* egr_bytes* egr_data*}]
set_input_delay {*}$core -max $port_input [get_ports egr_ready*]
set_input_delay {*}$core -min 0 [get_ports egr_ready*]

# AHB-Lite
set_input_delay {*}$fabric -max 900 [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_mastlock ahb_wdata* ahb_ready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_mastlock ahb_wdata* ahb_ready}]
set_output_delay {*}$fabric -max 900 [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_readyout ahb_rdata* ahb_resp}]

# Resets
# Exception: rst_n and hresetn assert asynchronously and are released through
# the reset synchronizers. test_mode holds the synchronizers' bypass closed,
# so the pins reach only the synchronizers' clear pins, and from their outputs
# the assertion spreads to every register and to the gates of the ready and
# valid outputs, which share the synchronized reset. None of these paths is
# checked for hold.
# rst_n counts from the clock's source edge, without the tree, since its
# assertion has no relation to any register's clock. Its bound is two periods:
# the reset reaches every register, and closes the ports less their output
# budgets, within two clk periods of the pin falling. A transfer at an edge
# before that is discarded with the rest of the core's state. The release is
# timed at the synchronizer's clear pins against the same bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Scan
# Chain 4 runs on hclk and the others on clk, with the shares of the data
# ports of their clocks.
set core_chains [lmap bit {0 1 2 3 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} { get_ports "scan_in\[$bit\]" }]
set_input_delay {*}$core -max $port_input $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_input_delay {*}$fabric -max 900 [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[4]}]
set core_chains [lmap bit {0 1 2 3 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} { get_ports "scan_out\[$bit\]" }]
set_output_delay {*}$core -max $port_output $core_chains
set_output_delay {*}$core -min 0 $core_chains
set_output_delay {*}$fabric -max 900 [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[4]}]

# Exception: the scan ports are sampled only in shift mode, where they have
# 4.0 ns, so in functional operation their paths are not checked for setup.
# Their hold checks stay.
# The stitch connects scan_in only to scan flops' SI pins and scan_out only to
# chain ends, and scan_en is held at 0 above, so no functional path starts or
# ends at these ports. The engine's equivalence check proves this at its level.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
