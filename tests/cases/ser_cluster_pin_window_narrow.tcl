# Cluster settings with an engine clock latency window that no pin meets
source flow/ser_cluster/settings[expr {[info exists ::env(SER_SETTINGS_SUFFIX)] ? $::env(SER_SETTINGS_SUFFIX) : ""}].tcl
set settings(engine_pin_window) {SS {240 245} FF {150 155}}
