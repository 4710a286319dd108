# Serializer cluster, scan shift mode

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Clock crossings
# Exception: no chain mixes clk and hclk, and the functional crossings carry no
# shift data, so each is bounded to one shift period and not checked for hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Scan enabled
# Exception: scan_en and test_mode are 1 for the whole of shift mode, so every
# scan flop takes its scan input, every clock gate is open and the resets come
# straight from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Ports
# The tester drives and samples every port 4.0 ns from the shift edge, on the
# clock of the logic behind it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_mastlock ahb_wdata* ahb_ready hresetn scan_in[4]}]
set fabric_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp scan_out[4]}]
set core_inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in [lmap fabric_port $fabric_inputs { get_full_name $fabric_port }]} continue
  set port
}]
set core_outputs [lmap port [all_outputs] {
  if {[get_full_name $port] in [lmap fabric_port $fabric_outputs { get_full_name $fabric_port }]} continue
  set port
}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
