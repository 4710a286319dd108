# Cluster flow settings, speed grade 1.125 GHz
# The 1.0625 GHz grade's settings, with the changes below. The outline,
# floorplan, pins, bumps and engine places stay as they are there.
source [file join [file dirname [info script]] settings.tcl]

# The grade's engine views
set settings(block_views_SS) {build/g1125/ser_engine/views/ser_engine_slow.lib}
set settings(block_views_TT) {build/g1125/ser_engine/views/ser_engine_typical.lib}
set settings(block_views_FF) {build/g1125/ser_engine/views/ser_engine_fast.lib}
set settings(block_lefs) {build/g1125/ser_engine/views/ser_engine.lef}

# Port delays
# rst_n gets the port's hold delay cell as hresetn has it: the grade's first
# flat timing saw its removal check at the core reset synchronizer 2.0 ps short
# at FF in shift, which hold repair on the functional constraints does not
# see. Its assertion has two periods, so the delay costs nothing there.
set settings(delayed_inputs) {ing_data* hresetn rst_n}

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
