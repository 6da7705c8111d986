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
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_parasitics_model

  # Let repair size the scan flops, which synthesis was kept from using
  set_dont_use [lsearch -all -inline -not -glob $::env(DONT_USE_CELLS) SDF*]
}

proc report_slack {stage} {
  foreach check {max min} {
    puts "$stage wns $check: [sta::format_time [sta::worst_slack_cmd $check] 1]"
    puts "$stage tns $check: [sta::format_time [sta::total_negative_slack_cmd $check] 1]"
  }
}
