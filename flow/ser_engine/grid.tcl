# Engine power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $settings(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width $settings(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $settings(rail_width) -followpins
dict with settings(m5_strap) {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with settings(m6_strap) {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM straps
# The SRAMs carry their supply on horizontal M4 rails, so a denser set of M5
# straps over each one lands on every rail and climbs to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $settings(sram_master) \
  -halo [lrepeat 4 $settings(sram_grid_halo)]
dict with settings(sram_strap) {
  add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SRAM supply vias with legal M4 pads, where the settings ask for them
# (flow/ser_engine/sram_vias.tcl)
if {[info exists settings(sram_supply_vias)] && $settings(sram_supply_vias)} {
  source [file join [file dirname [info script]] sram_vias.tcl]
  replace_sram_supply_vias grid flow_error
}
