# Balcony-SER serializer cluster, speed grade 1.125 GHz: the top level, a spine and four engine
# partitions, in the same outline as at 1.0625 GHz
kind = "block"
kit = "asap7"

# planned size of the top level alone: a ceiling of twice its estimate of 17,000 cells
cells = 34000

[limits]
# the cluster's 3% static drop, shared: 2% from the bumps to the engine pins, 1% inside the engine
ir_drop_pct = 2.0

[routing]
# the top routes signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.125 GHz at SS 0.63 V 100 C: 888.9 ps, rounded down to 888 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

# AHB-Lite fabric clock, 500 MHz, asynchronous to clk, as at 1.0625 GHz
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz, every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress queues, north edge: the outside keeps the share of the period that it has at
# 1.0625 GHz (376 of 941 ps in, 470 of 941 ps out), 354.8 and 443.5 ps, rounded up
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.444]

# egress ports, south edge, the same shares
[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.444]

# AHB-Lite, west edge, on hclk, unchanged
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# every port in scan shift: 40% of the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: four engines at 32 bytes per cycle each, 144 GB/s at 1.125 GHz
[[goal]]
figure = "bench_egress_bytes_per_cycle"
min = 128.0

# the same outline as at 1.0625 GHz: the chip's slot does not change with the speed grade
[[goal]]
figure = "die_area_um2"
max = 80620.0
