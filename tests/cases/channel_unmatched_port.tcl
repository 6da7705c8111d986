# Read a constraint that matches nothing

# The flow's reader must stop on the unmatched port of channel_unmatched_port.sdc.
source flow/scripts/common.tcl
read_db $build_dir/floorplan.odb
read_libraries
if {![catch {read_constraints tests/cases/channel_unmatched_port.sdc} message]} {
  puts "FAIL the unmatched port was not reported"
  exit 1
}
puts "pass read_constraints stopped: $message"
