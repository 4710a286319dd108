# Cluster flow settings

# Libraries and timing
set settings(vt) {LVT RVT}
set settings(block_views_SS) {build/ser_engine/views/ser_engine_slow.lib}
set settings(block_views_TT) {build/ser_engine/views/ser_engine_typical.lib}
set settings(block_views_FF) {build/ser_engine/views/ser_engine_fast.lib}
set settings(block_lefs) {build/ser_engine/views/ser_engine.lef}
set settings(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}

# Floorplan
# Two engines stand on each side of the spine, the east pair mirrored so that
# every engine's pins face it. The north margin lets the ingress wires turn
# into the spine, and the south margin carries the clock trunk from the
# southwest corner to the spine.
set settings(outline_script) ser_cluster/outline.tcl
set settings(macro_script) ser_cluster/macros.tcl
set settings(core_margin) 0.54
set settings(site) asap7sc7p5t
set settings(aspect) 1.6
set settings(north_margin) 8.1
set settings(south_margin) 12.96
set settings(engine_channel) 10.8
set settings(engine_master) ser_engine
set settings(engines) {
  u_engine_nw {west north R0}
  u_engine_sw {west south R0}
  u_engine_ne {east north MY}
  u_engine_se {east south MY}
}
set settings(engine_pin_grid) 0.192
set settings(macro_halo) {1.08 1.08}
set settings(tap_cell) TAPCELL_ASAP7_75t_R
set settings(tap_distance) 25

# Pins
# Ingress and egress fill the spine's width on the north and south edges, and
# the AHB-Lite pins stand at the mouth of the channel between the western
# engines. Ingress pins that do not fit over the spine spill over the inner
# part of the northern engines on M7, the only layer the top uses there. A
# group may name such spill layers and how far, in um, they reach.
set settings(pin_size) 0.3
set settings(pin_groups) {
  {ingress north {M5 M7} gap gap {ing_valid* ing_ready* ing_last* ing_data*} {M7} 20.0}
  {egress south {M5 M7} gap gap {egr_valid* egr_ready* egr_last* egr_error* egr_bytes* egr_data*}}
  {fabric west {M6 M4} gap gap {hclk hresetn ahb_*}}
  {clock west {M6} 0.02 0.04 {clk rst_n}}
  {test south {M5 M7} 0.01 0.12 {scan_en test_mode scan_in* scan_out*}}
}

# Power grid
# M8 and M9 cover the die, and the M9 straps are the supply pins under the
# bumps. VDD and VSS bumps each stand on a 50 um grid, the two grids 25 um
# apart in x and y and centred on the die, so an M9 pitch of 10 um puts one
# strap of each bump's own net under its centre. M7 lands on the engines' M6
# supply straps every 10 um for each net, so that both nets land within 7 um of
# each end of an engine, where the SRAMs stand; every 20 um left the nearest
# VSS landing 18.7 um from the ends, and the engine's drop at 2.35% of the
# supply (engine sign-off, third run). The spine and channels get the
# engine's own rails and straps. The spine's M7 straps repeat every 10 um for
# each net, which took the spine's estimated drop from 14 to 10 mV.
set settings(grid_script) ser_cluster/grid.tcl
set settings(rail_width) 0.018
set settings(m5_strap) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set settings(m6_strap) {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set settings(m7_strap) {width 0.544 spacing 0.192 pitch 10.0 offset 2.0}
# Straps of one supply net alone, between the pairs above: a list of dicts
# with layer, net, width, pitch and offset
set settings(single_net_straps) {}
set settings(m8_strap) {width 1.6 pitch 5.4}
# The VSS bump rows stand 37 um from the north and south edges, so the spine's
# current there runs along M9 to them. At 1.6 um the spine's north edge
# dropped 2.04% on VSS at the workload's power; 2.4 um takes about 1.5 mV off
# and leaves 2.6 um between the straps.
set settings(m9_strap) {width 2.4 pitch 10.0}
set settings(landing_strap) {width 0.544 pitch 10.0 clearance 2.0}
set settings(m6_m7_cut_pitch) 0.078
set settings(m8_m9_cut_pitch) 0.114
set settings(supply_pin_layer) M9
set settings(bump_pitch) 50.0
set settings(bump_pad) 16.0
set settings(bump_point_step) 2.0

# Scan
# Chains 0 to 3 run on clk and chain 4 on hclk. The engines' chains pass
# through the spine untouched.
set settings(scan_chains) 5
set settings(scan_chain_clocks) {clk clk clk clk hclk}
set settings(scan_enable) scan_en
set settings(scan_in) scan_in
set settings(scan_out) scan_out
set settings(scan_swap) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set settings(scan_first_stage) {*_sync.capture*}
set settings(scan_column) 10.0
set settings(scan_from_east) 0

# Placement
set settings(signal_layers) M2-M7
set settings(clock_layers) M4-M7
set settings(place_density) 0.62

# Clock tree
# The trunk from the southwest corner to the centre of the spine and the H to
# the engine pins are built by hand and routed wide on M6 and M7, and the tree
# builder makes the spine's and hclk's trees below them. The engine pins are
# held inside the engine's latency window, aimed 28 ps under its middle since
# the routed trunk came out that much later than its estimate. The spine's
# registers are delayed to the middle of the engine's internal latency, and
# may stay up to 20 ps later than that, so that the engine pins need no delay
# that would push them out of the window. Until the engine's view has its
# clock tree, that latency is taken
# from the engine's clock tree report (network latency at SS 224.3 to 288.0
# ps, at FF 115.7 to 154.2 ps, with 5% OCV taken out).
set settings(timing_corners) {SS FF}
set settings(clock_wire_layer) M5
set settings(clock_buffer) BUFx16f_ASAP7_75t_R
set settings(trunk_spacing) 150.0
set settings(trunk_layers) M6-M7
set settings(port_buffer) BUFx4f_ASAP7_75t_R
# In shift, hresetn and rst_n are held to their removal checks against the
# reset synchronizers, which the flow's functional constraints leave out. The
# synchronizers' capture flops sit on late leaves of the spine's tree (rst_n's
# by 39 ps at FF after the port's reference register), and without the delay
# cell rst_n's removal check came out 6.3 ps short at FF and 1.7 ps at SS on the
# layout of the one-word STATUS crossing, and 2.0 ps short at FF on the 1.125
# GHz grade's first layout. Their assertion has two periods, so the delay costs
# nothing there.
set settings(delayed_inputs) {ing_data* hresetn rst_n}
set settings(port_delay_cell) HB4xp67_ASAP7_75t_R
set settings(tree_buffers) {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set settings(clock_max_skew) 40
set settings(clock_delay_buffer) BUFx4f_ASAP7_75t_R
set settings(clock_delay_step) 12.0
set settings(clock_delay_sizes) {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set settings(clock_delay_limit) 12
# The report marks an engine pin outside the latency window of budget
# revision 2 at its corner (constraints/ser_engine.budget2.latency.sdc).
set settings(engine_pin_window) {SS {205 255} FF {125 160}}
# Each engine clock pin gets a buffer of its own, beside the pin and the
# engine's halo, sized as the smallest of these that gives the pin a slew of
# 40 ps at SS, under release 1.1's 42.5 ps at global route.
set settings(engine_pin_buffers) {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set settings(engine_pin_slew) 40.0
set settings(engine_pin_buffer_gap) 1.0
# How much later, in ps, flat timing of release 1.1's routed layouts found the
# engine pins' early and late arrivals than the global route's estimates did
# (flat timing 211.5 to 214.9 early and 243.4 to 247.3 late at SS, 130.2 to
# 133.1 and 149.8 to 153.2 at FF; global route 204.4 to 205.2 and 233.2 to
# 234.1 at SS, 114.3 to 115.1 and 130.3 to 131.2 at FF). The global route
# stage judges its estimates against the window with these added.
set settings(engine_pin_route_shift) {SS {7.1 13.2} FF {15.9 22.0}}
set settings(engine_pin_target) 192
set settings(spine_lateness) 20
set settings(engine_clock_latency) {SS {236.1 274.3} FF {121.8 146.9}}
set settings(setup_margin) 10
set settings(hold_margin) 10
set settings(hold_cells) {HB*}
set settings(hold_buffer_percent) 40

# Routing
# Signals route on M2 to M7 and reach the cells' M1 pins from there. M8 and
# M9 carry only the supplies.
set settings(route_adjustment) 0.25

# Finish
set settings(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Static drop estimate
# M8 and M9 take the extraction rules' resistance. An engine draws 45.8 mW:
# its eight SRAMs at 1.5 mW each and 33.8 mW of cells at the default
# activity, from the routed engine's own power report at SS.
set settings(m8_resistance) 8.4e-3
set settings(m9_resistance) 8.9e-3
set settings(supply_voltage) 0.63
set settings(engine_power_mw) 45.8
