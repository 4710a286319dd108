# Serializer cluster top level
include = "signoff/ser_cluster.limits.toml"
design = "designs/ser_cluster.json"

[files]
synth = "build/ser_cluster/synth/ser_cluster.v"
def = "build/ser_cluster/final/ser_cluster.def"
gds = "build/ser_cluster/final/ser_cluster.gds"

# Project's model of the SRAM, since the kit's has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Hardened engine, one abstract for all four instances
[[macro]]
name = "ser_engine"
lef = "build/ser_engine/views/ser_engine.lef"
gds = "build/ser_engine/final/ser_engine.gds"
lib = { slow = "build/ser_engine/views/ser_engine_slow.lib", typical = "build/ser_engine/views/ser_engine_typical.lib", fast = "build/ser_engine/views/ser_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ser_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ser_cluster.shift.sdc"]

# Scan ports in functional mode
# They are timed for hold only there, against the clock of their chain.
[[timing.port]]
name = ["scan_in[4]"]
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["scan_out[4]"]
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"
