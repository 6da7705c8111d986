# Media data outputs untimed

# Make every path to the m1_wdata ports false, which leaves the group without a timed path.
set_false_path -to [get_ports m1_wdata*]
puts "Made the paths to [llength [get_ports m1_wdata*]] m1_wdata ports false"
