# Divider registers clocked 1 ns late

# Put a 1 ns wire in front of the clock pin of each divider register of u_channel3, so that in
# shift they land far behind every other scan_clk leaf.
foreach pin [get_pins u_channel3/u_clocks.u_divider.*/CLK] {
  set drivers {}
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      lappend drivers $other
    }
  }
  if {[llength $drivers] != 1} {
    error "[get_full_name $pin] has [llength $drivers] drivers, expected 1"
  }
  set_assigned_delay -net -from $drivers -to $pin 1000
  puts "Put 1000 ps between [get_full_name $drivers] and [get_full_name $pin]"
}
