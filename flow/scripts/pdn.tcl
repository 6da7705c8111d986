# Power grid stage

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/scan.odb
read_libraries

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source $project_root/flow/$level/pdn.tcl
pdngen

# Stop on any supply pin or shape that the grid leaves unconnected
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/pdn.$net.rpt
}
puts "check_power_grid clean"

write_stage pdn
