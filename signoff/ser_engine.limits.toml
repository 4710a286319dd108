# Balcony-SER serializer engine: the hardened partition, four instances per cluster
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the engine estimate of 26,000 cells
cells = 52000

[limits]
# the cluster's 3% static drop, shared: 1% inside the engine, 2% from the bumps to the engine pins
ir_drop_pct = 1.0

[routing]
# engines route on M1 to M6 and keep M7 free for the cluster
top_layer = "M6"
top_supply_layer = "M6"

[power]
# each fakeregfile_128x64 is taken at 1.5 mW, an estimate
macro_mw.fakeregfile_128x64 = 1.5

# core clock, 1.0625 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
