# Flat timing of both levels

source scripts/flat_design.tcl
set prefix $report_dir/${mode}_$corner
set faults 0

# Check the constraints
# An unclocked register or an unconstrained endpoint would drop paths from the figures below.
check_setup -verbose > $prefix.check_setup.rpt
if {[file size $prefix.check_setup.rpt]} {
  set stream [open $prefix.check_setup.rpt]
  puts [join [lrange [split [read $stream] \n] 0 19] \n]
  close $stream
  puts "FAIL constraints: check_setup is not clean, see $prefix.check_setup.rpt"
  incr faults
} else {
  puts "pass constraints: check_setup clean"
}

# Report the worst paths
foreach check {setup hold} side {max min} {
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    > $prefix.$check.rpt
}
puts "Wrote $prefix.setup.rpt and $prefix.hold.rpt"

# Judge setup and hold
set summary {}
foreach check {setup hold} side {max min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {$worst > 1e20} {
    puts "FAIL $check: no path is timed"
    incr faults
    continue
  }
  set line [format "%-5s %-2s  %-10s  %-5s  worst %8.1f ps  WNS %8.1f ps  TNS %10.1f ps" $mode $corner \
    [expr {$clock_tree_built ? "propagated" : "ideal"}] $check $worst [expr {min($worst, 0.0)}] $total]
  lappend summary $line
  if {$worst < 0} {
    puts [format "FAIL %s: worst slack %.1f ps" $check $worst]
    incr faults
  } else {
    puts [format "pass %s: worst slack %.1f ps" $check $worst]
  }
}
set stream [open $prefix.summary w]
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]

# Verdict
if {$faults} {
  puts "flat_timing: FAIL ($faults faults) in $mode at $corner"
  exit 1
}
puts "flat_timing: PASS in $mode at $corner"
