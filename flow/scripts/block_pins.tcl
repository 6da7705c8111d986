# Repeaters to the partitions' scan inputs

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/global_place.odb
read_libraries
read_constraints
set_parasitics_model
set_dont_use $::env(DONT_USE_CELLS)

# Free the nets into the partitions' scan_in pins
# Global placement keeps repair off them, as off the media nets. The partition's view times
# these pins since its chains were stitched, and the nets cross the die from the west edge, so
# they need repeaters like any other long net.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "remap_channel"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match scan_in* [[$iterm getMTerm] getName]]} {
      $net setDoNotTouch 0
      incr freed
    }
  }
}
puts "Freed $freed nets at the partitions' scan_in pins"

# Repair slew and capacitance again
estimate_parasitics -placement
repair_design

report_stage global_place
write_stage global_place
