# Balcony-SER serializer cluster: the top level, a spine and four engine partitions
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

# core clock, 1.0625 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# AHB-Lite fabric clock, 500 MHz, asynchronous to clk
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

# ingress queues, north edge
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.470]

# egress ports, south edge
[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.470]

# AHB-Lite, west edge, on hclk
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

# sustained workload: four engines at 32 bytes per cycle each, 136 GB/s at 1.0625 GHz
[[goal]]
figure = "bench_egress_bytes_per_cycle"
min = 128.0

# outline fixed at RTL freeze: four engines of 95.58 um height, a 10.8 um channel, the north and
# south margins and a 1.6:1 aspect give 359.7 x 224.1 um (80,607 um2); room for rounding only
[[goal]]
figure = "die_area_um2"
max = 80620.0
