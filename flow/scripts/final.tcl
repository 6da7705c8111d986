# Fill and final views

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/eco.odb

# Fill the rows and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose -report_file_name $build_dir/reports/final.placement.rpt]
if {$violations ne "" && $violations != 0} {
  error "check_placement found $violations violations"
}

# Write the database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL*] $build_dir/final.v
report_utilization $build_dir/reports/final.utilization.rpt
puts "Wrote $build_dir/final.odb, final.def and final.v"
