# Serializer engine, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Boundary budget of the grade
# SER_ENGINE_BUDGET names the budget revision (see ser_engine.func.sdc), and
# its shift budget is constraints/ser_engine.NAME.shift.sdc.
if {![info exists ::env(SER_ENGINE_BUDGET)] || $::env(SER_ENGINE_BUDGET) eq ""} {
  error "ser_engine.shift.sdc: SER_ENGINE_BUDGET is not set; the speed grade's sign-off configuration gives it"
}
source [file join [file dirname [info script]] ser_engine.$::env(SER_ENGINE_BUDGET).shift.sdc]
