# Partition views for the top

source [file join [file dirname [info script]] common.tcl]

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $build_dir/$stage.odb
puts "Writing the $corner views of $level from $stage"

# Write the abstract once, from the slow session
if {$corner eq "WC"} {
  write_block_abstract $view_dir/$level.lef
}

# Time one corner alone
# With several corners loaded, the fast view would get the slow clock-to-output.
source $::env(PLATFORM_TCL)
suppress_message STA 1140
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set with_tree [expr {$stage in {cts final}}]
if {$with_tree} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level.view.sdc
set_parasitics_model

# Extract the routed database, or estimate a placed one
if {$with_tree} {
  set_propagated_clock [all_clocks]
}
# The timer reads extracted wires only from a SPEF file, and extract_parasitics alone leaves
# every net unannotated.
if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $view_dir/${level}_$corner.spef
  read_spef $view_dir/${level}_$corner.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Measure the register latency that the view carries
# The top balances its own registers to this figure. The divider registers take clk_core ahead
# of the tree, as the roots of the divided clocks, and are left out.
if {$with_tree} {
  set latencies {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} continue
    if {[string match *u_divider.* [get_full_name $pin]]} continue
    lappend latencies [get_property $pin arrival_max_rise]
  }
  if {![llength $latencies]} {
    error "no clk_core register found for the latency"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set stream [open $view_dir/${level}_$corner.latency w]
  puts $stream [format "registers %d\nmin %.1f\nmax %.1f\nmean %.1f" [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean]
  close $stream
  puts [format "clk_core register latency at %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $corner \
    [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean]
}

# Write the model
set view $view_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view
if {$with_tree} {
  puts "Wrote $view"
} else {
  # Zero the clock tree paths of a view without a tree
  # write_timing_model takes them from the clock nets as they stand, even with ideal clocks. Before
  # the tree, clk_core is one net of thousands of sinks, which gave about 3 ns, and the top's timer
  # subtracts that from every setup check at the partition's pins. The arcs above were found with
  # ideal clocks, so the consistent latency is zero until the views come from a database with its tree.
  set file [open $view]
  set lines [split [read $file] \n]
  close $file
  set in_tree_path 0
  set zeroed 0
  set text {}
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set in_tree_path 1
    } elseif {[regexp {^\s*(timing\(\)|pin\()} $line]} {
      set in_tree_path 0
    }
    if {$in_tree_path && [regsub {values\("[^"]*"\)} $line {values("0.0")} line]} {
      incr zeroed
    }
    lappend text $line
  }
  if {!$zeroed} {
    error "$view has no clock tree path to zero"
  }
  set file [open $view w]
  puts -nonewline $file [join $text \n]
  close $file
  puts "Zeroed $zeroed clock tree path values in $view"
  puts "Wrote $view"
}
