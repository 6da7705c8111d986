# Fill and final views

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/eco.odb

# Rename each net that shares its name with a cell
# A Verilog netlist cannot hold a wire and a cell of one name, and the clock tree stage names the
# output nets of its own buffers after the buffers.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  if {[$block findNet [$net getName]_net] ne "NULL"} {
    error "cannot rename [$net getName]: [$net getName]_net exists"
  }
  $net rename [$net getName]_net
  incr renamed
}
puts "Renamed $renamed nets that shared a cell's name"

# Fill the rows and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Stop on any supply pin left on no net
# global_connect skips dont_touch cells, which a later edit could have added.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  error "[llength $loose] supply pins on no net: [join [lrange $loose 0 7] {, }]"
}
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
