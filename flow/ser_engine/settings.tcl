# Engine flow settings

# Libraries and timing
set settings(vt) {LVT RVT}
set settings(block_views_SS) {}
set settings(block_views_TT) {}
set settings(block_views_FF) {}
set settings(block_lefs) {}
set settings(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}

# Floorplan
# The height of 354 rows makes the cluster 1.6 times as wide as tall with a
# spine of about 85 um. The width followed from the cells at the utilization
# at RTL freeze and is now held there, since the cluster is built around it.
set settings(outline_script) ser_engine/outline.tcl
set settings(die_height) 95.58
set settings(die_width) 137.268
set settings(core_margin) 0.54
set settings(site) asap7sc7p5t
set settings(utilization) 0.54
set settings(place_growth) 0.03
set settings(macro_script) ser_engine/macros.tcl
set settings(macro_halo) {2.0 1.08}
set settings(sram_master) fakeregfile_128x64
set settings(sram_index) {g_sram\[(\d)\]}
set settings(sram_orientation) {MY MY MY MY R0 R0 R0 R0}
set settings(sram_channel) 10.0
set settings(tap_cell) TAPCELL_ASAP7_75t_R
set settings(tap_distance) 25

# Pins
# Each group is spread over its share of one edge, from the first share to the
# second counted from the south or west end, in the order of its ports. The
# spine-facing edge is vertical, so its pins use the horizontal layers.
set settings(pin_size) 0.3
set settings(pin_groups) {
  {ingress east {M6 M4} 0.51 0.99 {in_valid in_ready in_last in_data*}}
  {clock east {M6} 0.50 0.50 {clk}}
  {egress east {M6 M4} 0.01 0.49 {out_valid out_ready out_last out_error out_bytes* out_data* evt_* rst_n scan_en scan_in* scan_out*}}
}

# Power grid
# The M6 straps are the supply pins, and the cluster lands on them with M7
# every 20 um. M5 straps over the SRAMs reach the SRAMs' M4 rails. The M6
# straps and the SRAM straps take the widest widths that fit, since the drop
# along the M6 straps between landings and into each SRAM's rails must stay
# within the engine's 1% share of the IR drop.
set settings(grid_script) ser_engine/grid.tcl
set settings(supply_pin_layer) M6
set settings(rail_width) 0.018
set settings(m5_strap) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set settings(m6_strap) {width 0.544 spacing 0.096 pitch 5.4 offset 0.513}
set settings(sram_strap) {width 0.216 spacing 0.072 pitch 2.7 offset 0.6}
set settings(sram_grid_halo) 1.0

# Scan
set settings(scan_chains) 4
set settings(scan_enable) scan_en
set settings(scan_in) scan_in
set settings(scan_out) scan_out
set settings(scan_swap) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set settings(scan_first_stage) {}
set settings(scan_column) 10.0
set settings(scan_from_east) 1

# Placement
set settings(signal_layers) M2-M6
set settings(clock_layers) M4-M6
set settings(place_density) 0.62

# Clock tree
# Clock wires are priced on M5, where the tree's trunks run, in place of the
# platform's mean over all layers. Setup is repaired at SS, hold at SS and FF.
set settings(timing_corners) {SS FF}
set settings(clock_wire_layer) M5
set settings(sram_clock_pins) {rclk wclk}
set settings(sram_clock_buffer) BUFx12f_ASAP7_75t_R
set settings(hold_margin) 10
set settings(hold_cells) {HB*}
set settings(hold_buffer_percent) 40

# Routing
# Signals route on M2 to M6 and reach the cells' M1 pins from there. M7 stays
# free for the cluster.
set settings(route_adjustment) 0.25
set settings(sram_pin_keepout) {0.1 0.06}

# Finish
set settings(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
