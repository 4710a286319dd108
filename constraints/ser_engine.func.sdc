# Serializer engine, functional mode

# Speed grade
# The sign-off configuration's functional mode gives the core clock's period
# in ps (SER_CLK_PERIOD_PS) and the revision of the engine boundary budget
# (SER_ENGINE_BUDGET, the budget file constraints/ser_engine.NAME.sdc); the
# flow exports the same variables from that configuration.
foreach name {SER_CLK_PERIOD_PS SER_ENGINE_BUDGET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ser_engine.func.sdc: $name is not set; the speed grade's sign-off configuration gives it"
  }
}

# Core clock
create_clock -name clk -period $::env(SER_CLK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off
# Exception: scan_en is 0 in functional operation, so the scan data pins and the
# clock gates' test enables carry no functional path.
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
# Exception: the SRAM has a typical view only, so its arcs carry 10% either way
# in place of the 5% of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Boundary budget of the grade
source [file join [file dirname [info script]] ser_engine.$::env(SER_ENGINE_BUDGET).sdc]
