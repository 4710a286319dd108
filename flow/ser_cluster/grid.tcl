# Cluster power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine and channels, and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins $settings(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width $settings(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $settings(rail_width) -followpins
foreach layer {M5 M6 M7 M8 M9} {
  dict with settings([string tolower $layer]_strap) {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Landings on the engines
# M7 straps every 20 um cross the engines' M6 supply pins and climb to M8.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells $settings(engine_master) \
  -halo [lrepeat 4 $settings(engine_grid_halo)]
dict with settings(m7_strap) {
  add_pdn_stripe -grid engine -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}

pdngen
