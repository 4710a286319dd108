# Engine settings with SRAM 3 upright

source flow/ser_engine/settings[expr {[info exists ::env(SER_SETTINGS_SUFFIX)] ? $::env(SER_SETTINGS_SUFFIX) : ""}].tcl
set settings(sram_orientation) {MY MY MY R0 R0 R0 R0 R0}
