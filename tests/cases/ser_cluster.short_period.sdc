# Cluster functional mode with the core clock at 600 ps

# Redefine the core clock
# Its input and output delays, uncertainty and exceptions stay as read, and
# the engine's own figures keep 941 ps, so every engine boundary loses 341 ps.
source constraints/ser_cluster.func.sdc
create_clock -name clk -period 600 [get_ports clk]
