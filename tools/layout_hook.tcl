# Layout timer settings

# Leave the reset pins' paths to the sign-off
# The reset pins reach the logic only through the synchronizers' clear pins,
# and the sign-off and flat timing time those paths against the constraints'
# bound of two periods, where they have hundreds of ps to spare. They are cut
# here only, so that repair does not spend on them, and the committed
# constraints stay as the sign-off reads them.
foreach port $settings(asynchronous_inputs) {
  set_false_path -setup -from [get_ports $port] -to [all_registers -data_pins]
  set_false_path -setup -from [get_ports $port] -to [get_pins */ENA]
  set_false_path -setup -from [get_ports $port] -to [all_outputs]
}
