# Hand-off views of one corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $build_dir/final.odb
puts "Writing the $corner hand-off views of $level"

# Write the abstract, netlist and GDS once
if {$corner eq "WC"} {
  write_block_abstract $view_dir/$level.lef
  write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL*] $view_dir/$level.v
  file copy -force $build_dir/final.gds $view_dir/$level.gds
}

# Time one corner alone
source $::env(PLATFORM_TCL)
suppress_message STA 1140
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) [dict get $block_libs $corner]] {
  read_liberty $lib
}
# The partition's view constraints leave out the driving cells, which the timing model would count
# into every arc. The top has no parent in this project, so its model takes its func constraints.
set ::clock_tree_built 1
set sdc constraints/$level.view.sdc
if {![file exists $sdc]} {
  set sdc constraints/$level.func.sdc
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Extract and write the parasitics and the timing model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/${level}_$corner.spef
read_spef $view_dir/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
puts "Wrote the $corner views of $level in $view_dir"
