# Balcony-SER serializer engine, speed grade 1.125 GHz: the same partition, four instances per
# cluster, in the same outline as at 1.0625 GHz
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the engine estimate of 26,000 cells
cells = 52000

[limits]
# the cluster's 3% static drop, shared: 1% inside the engine, 2% from the bumps to the engine pins
ir_drop_pct = 1.0

# power: each fakeregfile_128x64 counts at its kit view's own power on the workload; see the
# 1.0625 GHz limits

[routing]
# engines route on M1 to M6 and keep M7 free for the cluster
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.125 GHz at SS 0.63 V 100 C: 888.9 ps, rounded down to 888 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the same outline as at 1.0625 GHz: the chip's slot does not change with the speed grade
[[goal]]
figure = "die_area_um2"
max = 13125.0
