# Detailed route stage

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/global_route.odb
if {![grt::have_routes]} {
  error "global_route.odb has no routing guides"
}

# Route every signal and clock net
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build_dir/reports/detail_route.drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

# Stop on unrouted nets
if {![design_is_routed]} {
  error "detailed route left nets unrouted"
}
write_stage detail_route
