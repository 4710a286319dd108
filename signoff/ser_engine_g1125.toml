# Serializer engine partition, speed grade 1.125 GHz
# The same partition and outline as signoff/ser_engine.toml, laid out anew at
# 888 ps (flow/ser_engine/settings_g1125.tcl, build/g1125/). ECO 1's SRAM supply
# vias are drawn by its grid stage, so the grade has no ECO.
include = ["signoff/ser_engine_g1125.limits.toml", "signoff/ser_engine.power.toml"]
design = "designs/ser_engine.json"

[files]
synth = "build/g1125/ser_engine/synth/ser_engine.v"
def = "build/g1125/ser_engine/final/ser_engine.def"
gds = "build/g1125/ser_engine/final/ser_engine.gds"

# Project's model of the SRAM, since the kit's has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# The speed grade of 1.125 GHz: the core clock in ps, and the engine budget
# revision of the grade (constraints/ser_engine.g1125.budget2.sdc)
[[mode]]
name = "func"
sdc = ["constraints/ser_engine.func.sdc"]
vars = { SER_CLK_PERIOD_PS = "888", SER_ENGINE_BUDGET = "g1125.budget2" }

[[mode]]
name = "shift"
sdc = ["constraints/ser_engine.shift.sdc"]
vars = { SER_ENGINE_BUDGET = "g1125.budget2" }

# Engine boundary budget of the grade, revision 2
# (constraints/ser_engine.g1125.budget2.sdc). Revision 1
# (constraints/ser_engine.g1125.budget1.sdc) is the 1.0625 GHz grade's revision
# 2 with every latest delay scaled by 888/941 and rounded up to the ps, and the
# earliest arrivals and the egress hold as they were, since hold does not scale
# with the period. Revision 2 gives out_ready 400 ps and rst_n 180 ps, and
# moves the latency window's early edge at FF to 120 ps, from the grade's
# first flat timing (runs/grade_1125.rst).
[[timing.port]]
name = ["in_valid", "in_last", "in_data*"]
modes = ["func"]
input_ns = [0.075, 0.444]

# out_ready comes from the spine's receive register, no sooner than its
# clock-to-output after the engine's clock edge
[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.075, 0.4]

# Reset copy from the spine, gating in_ready and out_valid in the same cycle
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.075, 0.18]

[[timing.port]]
name = ["in_ready", "evt_*"]
modes = ["func"]
output_ns = [0.0, 0.444]

# Egress outputs hold 20 ps for the late receive registers of the south engines
[[timing.port]]
name = ["out_valid", "out_last", "out_error", "out_bytes*", "out_data*"]
modes = ["func"]
output_ns = [-0.02, 0.444]

# Scan ports are held in functional mode
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

# Every port in scan shift, 40% of the 10 ns period; earliest arrivals and egress
# hold as in functional mode (constraints/ser_engine.budget2.shift.sdc)
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["in_valid", "in_last", "in_data*", "rst_n", "out_ready"]
modes = ["shift"]
input_ns = [0.075, 4.0]

[[timing.port]]
name = ["in_ready", "evt_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["out_valid", "out_last", "out_error", "out_bytes*", "out_data*"]
modes = ["shift"]
output_ns = [-0.02, 4.0]

# Drivers and loads as at the cluster's ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# Power from the sustained workload of the testbench at the grade's period,
# with the supplies fed at the cluster's M7 landings
# (signoff/ser_engine.power.toml)
[power]
workload = "test=workload +period_ns=0.888"
