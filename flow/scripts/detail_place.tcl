# Detailed placement stage

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/scan_stitch.odb
read_libraries
read_constraints
check_constraints detail_place
set_parasitics_model
set_dont_use $::env(DONT_USE_CELLS)

# Legalize
detailed_placement

# Repair setup and legalize again
# optimize_mirroring is left out: it orders nets of equal wire length by heap address, so that
# two clean runs of the top mirrored 13,819 and 13,821 instances and went different ways after.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement

# Stop on any illegal cell or macro
set violations [check_placement -verbose -report_file_name $build_dir/reports/detail_place.placement.rpt]
if {$violations ne "" && $violations != 0} {
  error "check_placement found $violations violations"
}
puts "check_placement clean"

report_stage detail_place
write_stage detail_place
write_verilog $build_dir/detail_place.v
