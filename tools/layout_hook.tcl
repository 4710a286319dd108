# Layout timer settings

# Close the reset bypass to the timer
# Synthesis builds the test bypass of each reset synchronizer free of hazards,
# with a consensus term. laypnr's timer keeps the reset pin's arc through that
# term open, although test_mode holds the bypass closed, and OpenSTA does not.
# Those paths are cut here only, so that repair does not spend on them, and
# the committed constraints stay as the sign-off reads them.
foreach port $settings(asynchronous_inputs) {
  set_false_path -setup -from [get_ports $port] -to [all_registers -data_pins]
  set_false_path -setup -from [get_ports $port] -to [get_pins */ENA]
  set_false_path -setup -from [get_ports $port] -to [all_outputs]
}
