# Bad input for the ECO's placement checks: the engine's settings with the
# SRAM named as another cell, so that no via of the SRAM grid lies on a rail
# that the ECO knows
source flow/ser_engine/settings.tcl
set settings(sram_master) DFFHQNx1_ASAP7_75t_R
