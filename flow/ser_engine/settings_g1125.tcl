# Engine flow settings, speed grade 1.125 GHz
# The 1.0625 GHz grade's settings, with the changes below. The outline,
# floorplan, pins and power grid stay as they are there.
source [file join [file dirname [info script]] settings.tcl]

# Power grid
# The SRAM supply vias are drawn with ECO 1's legal M4 pads in the grid stage
# (sram_vias.tcl), so the grade needs no ECO.
set settings(sram_supply_vias) 1

# Ports' earliest arrivals in hold repair
# With both corners loaded, the port reference that the constraints take (the
# register nearest the mean clock arrival at every corner) lies later at FF
# than the one that sign-off takes with one corner. On the grade's first
# layout the flow saw the egress outputs' hold at FF 7.4 ps better than
# sign-off did (+9.5 against +2.1 ps). Hold repair therefore takes every
# functional port 8 ps earlier than the budget writes (flow/common.tcl,
# port_hold).
set settings(port_hold_min) {
  {input {in_valid in_last in_data* out_ready rst_n} 75 67}
  {input {scan_in*} 0 -8}
  {output {out_valid out_last out_error out_bytes* out_data*} -20 -28}
  {output {in_ready evt_* scan_out*} 0 -8}
}
