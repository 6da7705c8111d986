# One-corner timing session

# Read one corner's Liberty, with the hardened blocks' views
# A divided clock in a session of several corners takes the slow latency up to its divider at the
# fast corner too, so each repair runs with one corner loaded.
proc read_corner {corner} {
  source $::env(PLATFORM_TCL)
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners $corner
  foreach lib [concat $::env(${corner}_LIB_FILES) [dict get $::block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
  puts "Timing at the $corner corner alone"
}

# Time the built tree with the port budgets on it
# The port budgets count from the register nearest the clock's mean arrival, which the SDC finds
# when it is read (at_mean_arrival). Read ahead of any parasitics, as before, it took a register
# that the routed wires put 44 ps after the partition's wr_data capture registers, so that hold
# repair put surplus buffers on those inputs and sign-off found them 22.7 ps short of setup.
# The constraints are read twice: first without the port budgets, so that the estimator knows
# the clock nets, then, after the parasitics script, in full, counted from the register that
# those parasitics put nearest the mean, as sign-off counts them from its own extraction.
proc read_tree_constraints {parasitics {file ""}} {
  set ::clock_tree_built 1
  set_parasitics_model
  set ::sdc_clocks_only 1
  read_constraints $file
  unset ::sdc_clocks_only
  set_propagated_clock [all_clocks]
  uplevel #0 $parasitics

  set clock clk_core
  if {[llength [get_clocks -quiet scan_clk]]} {
    set clock scan_clk
  }
  set reference [at_mean_arrival $clock]
  if {[llength $reference] != 4} {
    error "no register clock pin at the mean arrival of $clock: $reference"
  }
  set name [get_full_name [lindex $reference 3]]
  set ::port_reference_pin [regsub -all {([][])} $name {\\\1}]
  if {[llength [get_pins -quiet $::port_reference_pin]] != 1} {
    error "the reference pin $name does not match one pin as $::port_reference_pin"
  }
  puts "Port budgets count from $name, the register nearest the mean arrival of $clock"
  read_constraints $file
  unset ::port_reference_pin
  set_propagated_clock [all_clocks]

  # Let repair size the scan flops, which synthesis was kept from using
  set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) SDF*]
}

proc report_slack {stage} {
  foreach check {max min} {
    puts "$stage wns $check: [sta::format_time [sta::worst_slack_cmd $check] 1]"
    puts "$stage tns $check: [sta::format_time [sta::total_negative_slack_cmd $check] 1]"
  }
}
