# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_technology
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints
check_constraints floorplan

# Size the die and core
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place macros and pins
suppress_message PPL 70
source $project_root/flow/$level/floorplan.tcl

# Insert taps
# Rows are cut a halo away from each macro, which keeps the halo free of cells.
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage floorplan
