# Channel settings routed one layer too high

source flow/remap_channel/settings.tcl
set max_routing_layer M7
