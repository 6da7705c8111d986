# Channel flow constraints with a delay on a port that the channel lacks

source constraints/remap_channel.sdc
set_input_delay -clock clk_core -max 540 [get_ports req_priority]
