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

# Free the held ports that the settings name
if {[info exists repair_held_ports]} {
  foreach {port value} $repair_held_ports {
    unset_case_analysis [get_ports $port]
  }
}

# Buffer the ports
# The clock port keeps its own driver, the tree's root.
buffer_ports -inputs -outputs

# Keep repair off the nets at the channels' media and scan_in pins
# Those pins have no timing in the channel's view, and rebuffering the nets that drive them stops
# the resizer (RSZ-2008). The media nets are short hops to the south edge. The scan_out nets stay
# free, because they cross the die to the west edge and need repeaters.
set kept_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "remap_channel"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && ([string match media_* $pin] || [string match scan_in* $pin])} {
      $net setDoNotTouch 1
      incr kept_nets
    }
  }
}
puts "Kept repair off $kept_nets nets at the channels' media and scan_in pins"

# Place the cells
set placement_modes {}
if {$routability_driven_placement} {
  lappend placement_modes -routability_driven
}
if {$timing_driven_placement} {
  lappend placement_modes -timing_driven
}
global_placement {*}$placement_modes -density $place_density

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Hold the freed ports again
if {[info exists repair_held_ports]} {
  foreach {port value} $repair_held_ports {
    set_case_analysis $value [get_ports $port]
  }
}

report_stage global_place
write_stage global_place
