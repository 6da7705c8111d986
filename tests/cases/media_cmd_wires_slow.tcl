# Media command wires 2 ns long

# Put 2 ns on the top's wire into each m2_cmd port, so that the commands of u_channel2 miss
# their 1330 ps budget against clk_ca_2.
set count 0
foreach port [get_ports m2_cmd*] {
  foreach pin [get_pins -of_objects [get_nets [get_full_name $port]]] {
    if {[get_property $pin direction] eq "output"} {
      set_assigned_delay -net -max -from $pin -to $port 2000
      incr count
    }
  }
}
if {!$count} {
  error "no driver of an m2_cmd port was found"
}
puts "Put 2000 ps on the wires into $count m2_cmd ports"
