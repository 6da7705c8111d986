# Repair after the clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner.tcl]

read_db $build_dir/cts_tree.odb
read_corner WC

# Time the tree and move the port budgets onto it
read_tree_constraints {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_clock_skew -setup > $build_dir/reports/cts.skew.rpt
report_clock_min_period > $build_dir/reports/cts.min_period.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/cts.tree_setup.rpt
report_slack cts_tree

# Repair setup and hold at the slow corner
# Hold keeps 10 ps in hand, because flat timing of the hierarchy read hold inside a block a few
# ps worse than the block alone.
repair_timing -setup -repair_tns 100 -verbose
repair_hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 30 -verbose
detailed_placement
set violations [check_placement -verbose -report_file_name $build_dir/reports/cts.placement.rpt]
if {$violations ne "" && $violations != 0} {
  error "check_placement found $violations violations"
}

report_stage cts_slow
report_slack cts_slow
write_stage cts_slow
