# Global placement stage

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/pdn.odb
read_libraries
read_constraints
check_constraints global_place
set_parasitics_model
set_dont_use $::env(DONT_USE_CELLS)

# Split the tie cells
# This runs after the power grid check, because each new tie cell is placed at once beside its loads.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Buffer the ports
# The clock port keeps its own driver, the tree's root.
buffer_ports -inputs -outputs

# Keep repair off the nets from port buffers to the channels' media and scan pins
# Those pins have no timing in the channel's view, and rebuffering their nets stops the resizer
# (RSZ-2008). Each is a short hop from a port buffer to the channel's edge.
set pass_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "remap_channel"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && ([string match media_* $pin] || [string match scan_in* $pin] || [string match scan_out* $pin])} {
      $net setDoNotTouch 1
      incr pass_nets
    }
  }
}
puts "Kept repair off $pass_nets nets at the channels' media and scan pins"

# Place the cells
set placement_modes {-routability_driven}
if {$timing_driven_placement} {
  lappend placement_modes -timing_driven
}
global_placement {*}$placement_modes -density $place_density

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

report_stage global_place
write_stage global_place
