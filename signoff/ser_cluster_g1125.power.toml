# Power of the 1.125 GHz grade's cluster: the sustained workload of the
# testbench at the grade's period, which the bench takes as a plusarg. The
# supply bumps are in signoff/ser_cluster_g1125.toml, as flow/ser_cluster/bumps.tcl
# writes them.
[power]
workload = "test=workload +period_ns=0.888"
