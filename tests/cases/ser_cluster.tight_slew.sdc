# Cluster constraints with a 20 ps slew limit, which the global routes break
source [file join [file dirname [info script]] .. .. constraints ser_cluster.func.sdc]
set_max_transition 20 [current_design]
