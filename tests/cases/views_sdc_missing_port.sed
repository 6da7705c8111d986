# Constrain a port that the netlist lacks
$a\
set_input_delay 100.0 -clock [get_clocks {scan_clk}] [get_ports {scan_enable}]
