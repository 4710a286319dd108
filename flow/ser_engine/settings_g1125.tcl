# Engine flow settings, speed grade 1.125 GHz
# The 1.0625 GHz grade's settings, with the changes below. The outline,
# floorplan, pins and power grid stay as they are there.
source [file join [file dirname [info script]] settings.tcl]

# Power grid
# The SRAM supply vias are drawn with ECO 1's legal M4 pads in the grid stage
# (sram_vias.tcl), so the grade needs no ECO.
set settings(sram_supply_vias) 1
