# Hand-off views of one corner or one mode

source [file join [file dirname [info script]] common.tcl]

set view_dir $::env(VIEW_DIR)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set corner [expr {$mode eq "" ? $::env(VIEW_CORNER) : "WC"}]
file mkdir $view_dir
read_db $build_dir/final.odb
if {$mode eq ""} {
  puts "Writing the $corner hand-off views of $level"
} else {
  puts "Writing the $mode constraints of $level"
}

# Write the abstract, netlist and GDS once
if {$mode eq "" && $corner eq "WC"} {
  write_block_abstract $view_dir/$level.lef
  write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL*] $view_dir/$level.v
  file copy -force $build_dir/final.gds $view_dir/$level.gds
  puts "Wrote $level.lef, $level.v and $level.gds"
}

# Time one corner alone
# With several corners loaded, the fast view would take the slow clock-to-output.
source $::env(PLATFORM_TCL)
suppress_message STA 1140
set corner_blocks [expr {[dict exists $block_libs $corner] ? [dict get $block_libs $corner] : {}}]
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $corner_blocks] {
  read_liberty $lib
}

# Write a mode's constraints on the slow corner's wires
# The port budgets count from a register near the mean clock arrival, which the written file
# names as a reference pin, so the integrator needs no sign-off scripts to read it.
if {$mode ne ""} {
  read_spef $view_dir/${level}_WC.spef
  set ::clock_tree_built 1
  read_constraints $project_root/constraints/$level.$mode.sdc
  set sdc $view_dir/$level.$mode.sdc
  write_sdc -no_timestamp $sdc
  puts "Wrote $sdc"
  exit
}

# Read the timing view's constraints without driving cells
# write_timing_model counts an input's driving cell into every arc from that pin, which left the
# hold checks at the top 23 ps better than flat timing. The partition has its own view file. The
# top has none, so its func file is read with set_driving_cell turned off.
set ::clock_tree_built 1
set sdc $project_root/constraints/$level.view.sdc
if {[file exists $sdc]} {
  read_constraints $sdc
} else {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    puts "Timing view: left out set_driving_cell [lrange $args 0 end-1] on [llength [lindex $args end]] ports"
  }
  set failed [catch {read_constraints $project_root/constraints/$level.func.sdc} message]
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
  if {$failed} {
    error $message
  }
}
set_propagated_clock [all_clocks]

# Extract the parasitics and write them and the timing model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/${level}_$corner.spef
read_spef $view_dir/${level}_$corner.spef
set view $view_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# Turn the supply pins into pg_pins
# write_timing_model writes them as signal inputs, which the abstract has as supplies.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER"} {
    dict set supplies [$bterm getName] primary_power
  } elseif {$type eq "GROUND"} {
    dict set supplies [$bterm getName] primary_ground
  }
}
set file [open $view]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$view has no nom_voltage"
}
set voltage_maps {}
dict for {name type} $supplies {
  set pin_pattern [string map [list NAME $name] {\n(\s*)pin\("NAME"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
  if {![regsub $pin_pattern $text "\n\\1pg_pin(\"$name\") \{\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1\}" text]} {
    error "$view has no plain pin $name to turn into a pg_pin"
  }
  append voltage_maps "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$voltage_maps" text

# Close the area attribute, which write_timing_model leaves without its semicolon
regsub {(\n\s*area : [0-9.]+)\s*\n} $text "\\1;\n" text

# Drop the arcs that relate a port to itself
# write_timing_model writes them for an output that carries a generated clock (the top's
# forwarded media clocks), and a timer reads them as timing from an output (STA-1212).
set lines {}
set pin ""
set depth 0
set dropped 0
foreach line [split $text \n] {
  if {$depth == 0} {
    regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin
    if {![regexp {^\s*timing\(\) \{} $line]} {
      lappend lines $line
      continue
    }
    set group {}
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    if {[string first "related_pin : \"$pin\";" [join $group \n]] >= 0} {
      incr dropped
    } else {
      lappend lines {*}$group
    }
  }
}
set file [open $view w]
puts -nonewline $file [join $lines \n]
close $file
puts "Wrote $view with [dict size $supplies] supply pins as pg_pins and $dropped arcs from a port to itself dropped"
puts "Wrote the $corner views of $level in $view_dir"
