# Detailed route of the ECO round's changed nets

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_ROUTE_DB)
set reports $build_dir/reports

# Route the unrouted nets around the routed ones
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

# Stop on unrouted nets and on any violation left
if {![design_is_routed]} {
  error "detailed route left nets unrouted"
}
set channel [open $reports/eco.drc.rpt]
set markers [string trim [read $channel]]
close $channel
if {$markers ne ""} {
  set count [regexp -all -line {^\s*violation type:} $markers]
  error "detailed route ended with violations ($count markers), see $reports/eco.drc.rpt"
}
puts "Detailed route clean"
write_stage eco
