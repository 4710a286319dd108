# Cluster flow settings, speed grade 1.125 GHz
# The 1.0625 GHz grade's settings, with the changes below. The outline,
# floorplan, pins, bumps and engine places stay as they are there.
source [file join [file dirname [info script]] settings.tcl]

# The grade's engine views
set settings(block_views_SS) {build/g1125/ser_engine/views/ser_engine_slow.lib}
set settings(block_views_TT) {build/g1125/ser_engine/views/ser_engine_typical.lib}
set settings(block_views_FF) {build/g1125/ser_engine/views/ser_engine_fast.lib}
set settings(block_lefs) {build/g1125/ser_engine/views/ser_engine.lef}
