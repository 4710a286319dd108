# Simulator command with plusargs

# Simulation at 1 ps resolution: file list, top, seed, plusargs
# The simulator's default resolution of 1 ns would round the clk periods of
# 941 and 888 ps away.
simulate_plusargs = poppy sim --timescale 1ns/1ps --threads $(SIMULATE_THREADS) --build-threads $(SIMULATE_THREADS) \
  -f $(1) --top $(2) --seed $(3) $(4)
