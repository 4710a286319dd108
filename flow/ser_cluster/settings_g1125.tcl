# Cluster flow settings, speed grade 1.125 GHz
# The 1.0625 GHz grade's settings, with the changes below. The outline,
# floorplan, pins, bumps and engine places stay as they are there.
source [file join [file dirname [info script]] settings.tcl]

# The grade's engine views
set settings(block_views_SS) {build/g1125/ser_engine/views/ser_engine_slow.lib}
set settings(block_views_TT) {build/g1125/ser_engine/views/ser_engine_typical.lib}
set settings(block_views_FF) {build/g1125/ser_engine/views/ser_engine_fast.lib}
set settings(block_lefs) {build/g1125/ser_engine/views/ser_engine.lef}

# Ports' earliest arrivals in hold repair
# With both corners loaded, the port reference that the constraints take (the
# register nearest the mean clock arrival at every corner) lay 6.6 ps later at
# FF than the one that flat timing and sign-off take with one corner, on the
# grade's first layout, so the flow saw the ingress data's hold into the skid
# buffers 6.6 ps better than it is (flat timing: +2.4 ps at FF). Hold repair
# therefore takes the core clock's data ports 8 ps earlier than the
# constraints write (flow/common.tcl, port_hold).
set settings(port_hold_min) {
  {input {ing_valid* ing_last* ing_data* egr_ready*} 0 -8}
  {output {ing_ready* egr_valid* egr_last* egr_error* egr_bytes* egr_data*} 0 -8}
}

# Inputs whose trunk gets no hold delay (flow/cluster_cts.tcl): the egress
# ready bits, whose hold-critical loads are a few flags near the port and
# whose other branches carry the cluster's worst setup paths
set settings(hold_free_inputs) {egr_ready*}

# Engine clock pins
# On the grade's layouts the pins' mean arrival at the clock tree stage came to
# 193.9 ps, and flat timing on the finished layouts found them at 207.8 to
# 242.3 ps at SS and 126.0 to 148.0 ps at FF, about 6 ps early against the
# middles of the latency windows (230 and 142.5 ps): the trunk's route adds less
# here than in release 1.1, for which the target of 192 ps was set. The pins are
# aimed 8 ps later, and the root takes the size among these whose pins lie
# nearest that, since a delay buffer's step of about 20 ps is too coarse.
set settings(engine_pin_target) 200
set settings(root_sizes) {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}

# Power grid over the spine
# The spine draws 25.75 mW on the workload at 888 ps (24.20 mW at 941 ps) and
# each engine 70.83 mW (66.81 mW), and the cluster's drop at the engine
# landings (make cluster-ir) reached 14.01 mV on VSS, 2.00% against the 2%
# limit. Its worst cells lie in the spine's northern third (x 150 to 210 um,
# y 150 to 224 um), under VSS bump rows, so the drop is the grid's below M8,
# not the bumps' distance: M7 carries the spine's current from the M6 straps
# to M8 only every 10 um for each net. The core grid's M7 straps, which
# pdngen keeps off the engines, so that they stand over the spine, the
# channel and the north and south margins, repeat every 5 um for each net. On
# a trial layout with the workload's power mapped onto it that gave 12.28 mV
# (1.75%) on VSS and 10.60 mV (1.51%) on VDD, routed with no violation.
set settings(m7_strap) {width 0.544 spacing 0.192 pitch 5.0 offset 2.0}
# On the grade's layout of commit 87a4ad0 the drop still reached 14.17 mV
# (2.02%) on VSS, at a cell row of the spine's north margin (x 171, y 216.5 um),
# 30 um north of the last VSS bump row. With that layout's grid rebuilt, the
# cell rails and M5 carried about 4 mV of it each (the drop that went when each
# layer's resistance was set near zero). A VSS strap on M5 midway between the
# pairs, every 5.4 um, took it to 11.43 mV (1.63%); halving both nets' M5 pitch
# gave 11.36 mV, M5 straps of 0.216 um 12.93 mV, a second VSS M7 strap set
# 12.95 mV and M8 straps of 1.7 um 13.93 mV. VDD, with a bump row 12 um from
# that edge, is left as it is.
set settings(single_net_straps) {
  {layer M5 net VSS width 0.12 pitch 5.4 offset 3.0}
}

# The grade's engine latency window (constraints/ser_engine.g1125.budget2.latency.sdc),
# which the global route stage holds the engine clock pins to
set settings(engine_pin_window) {SS {205 255} FF {120 160}}
# How much later flat timing found the pins than the global route's estimates
# on the grade's layout E (commit 13bbbd7): flat timing 210.2 to 246.1 ps at SS
# and 124.3 to 147.6 ps at FF, global route 211.3 to 241.5 ps and 112.4 to
# 129.1 ps. The 1.0625 GHz grade's shift, from release 1.1, is 8.6 ps larger
# at SS's late edge, which stopped a layout whose pins lay within 0.5 ps of E's.
set settings(engine_pin_route_shift) {SS {-1.1 4.6} FF {11.9 18.5}}
