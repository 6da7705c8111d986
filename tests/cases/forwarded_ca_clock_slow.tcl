# Forwarded clk_ca late by 300 ps

# Put a 300 ps wire in front of the clock pin of the ca forwarding gate, that of u_channel1 in the
# flat top, so that its media_ca_clk leaves well after its media_dfi_clk in func and in shift.
set pin [get_pins -quiet u_channel1/u_clocks.u_ca_forward.u_cell/CLK]
if {![llength $pin]} {
  set pin [get_pins u_clocks.u_ca_forward.u_cell/CLK]
}
set drivers {}
foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
  if {[get_property $other direction] eq "output"} {
    lappend drivers $other
  }
}
if {[llength $drivers] != 1} {
  error "[get_full_name $pin] has [llength $drivers] drivers, expected 1"
}
set_assigned_delay -net -from $drivers -to $pin 300
puts "Put 300 ps between [get_full_name $drivers] and [get_full_name $pin]"
