# Balcony-SER serializer engine: the hardened partition, four instances per cluster
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the engine estimate of 26,000 cells
cells = 52000

[limits]
# the cluster's 3% static drop, shared: 1% inside the engine, 2% from the bumps to the engine pins
ir_drop_pct = 1.0

# power: each fakeregfile_128x64 counts at its kit view's own power on the workload, which lies
# above the 1.5 mW per SRAM that the requirements assume; power.macro_mw would add to that figure,
# not replace it, so none is given here

[routing]
# engines route on M1 to M6 and keep M7 free for the cluster
top_layer = "M6"
top_supply_layer = "M6"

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

# outline fixed at RTL freeze: 54% utilization of the frozen netlist gives 137.3 x 95.58 um
# (13,120 um2); the ceiling leaves room for rounding to the site grid only
[[goal]]
figure = "die_area_um2"
max = 13125.0
