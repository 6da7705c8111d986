# Scan input hold after the ECO round

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Take the ECO round's procedures
# eco.tcl runs one of its steps when sourced, so only its proc commands are evaluated here.
set stream [open [file join [file dirname [info script]] eco.tcl]]
set command ""
foreach line [split [read $stream] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[string match "proc *" [string trimleft $command]]} {
    eval $command
  }
  set command ""
}
close $stream
set reports $build_dir/reports

# Time shift at BC on the routed wires
read_db $build_dir/eco.odb
read_corner BC
read_tree_constraints {
  extract_routed $build_dir/eco.odb scan_hold
} $::project_root/constraints/$::level.shift.sdc

# Time the registers behind clock gates
# OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is held at 1, so the shift
# steps of the ECO round, which hold scan_en at its port, left every gated register untimed in
# shift. Hold scan_en at the scan flip-flops' SE pins instead, as the own flat checks do.
set scan_enables {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
  lappend scan_enables [$inst find_pin SE]
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $scan_enables
puts "Held scan_en at the SE pins of [llength $scan_enables] scan flip-flops"
report_slack scan_hold_before
write_reports scan_hold_before

# Delay each scan input short of hold in shift
# Only the scan inputs of gated registers are new to this session, and with SE held at 1 a gated
# register has no other shift path. Behind a gate that the round's setup step pads as an early
# branch, such an input can fall 0.3 ps short of hold at FF in sign-off. A scan input has no func
# path, so its buffer costs no setup. The margin is that of the touch shift step.
set margin $::eco_touch_shift_margin
set before [layout_state]
start_incremental_route
set count 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set placed 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port] || ![string match */SI [get_full_name $pin]]} continue
    delay_pin $pin $::eco_hold_buffer
    puts [format "Delayed %s (%.1f ps in shift at BC)" [get_full_name $pin] [get_property $path slack]]
    incr placed
  }
  puts "Scan hold pass $pass: $placed hold buffers"
  incr count $placed
  if {!$placed} break
}
puts "Scan hold: $count hold buffers"
report_slack scan_hold_estimated
if {!$count} {
  puts "No scan input is short of hold; eco.odb stands"
  exit
}

# Route the new buffers' nets and write eco.odb again
legalize_changed $before scan_hold
end_incremental_route [changed_nets $before] scan_hold
route_changed 0
