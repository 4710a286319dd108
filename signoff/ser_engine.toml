# Serializer engine partition
include = "signoff/ser_engine.limits.toml"
design = "designs/ser_engine.json"

[files]
synth = "build/ser_engine/synth/ser_engine.v"
def = "build/ser_engine/final/ser_engine.def"
gds = "build/ser_engine/final/ser_engine.gds"

# Project's model of the SRAM, since the kit's has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ser_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ser_engine.shift.sdc"]

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"
