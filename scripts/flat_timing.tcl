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

# Read back the port delays that the constraints left
# write_sdc gives every port's delays as the timer holds them, after all overrides.
write_sdc -no_timestamp $prefix.constraints.sdc
set stream [open $prefix.constraints.sdc]
set port_delays {}
foreach line [split [read $stream] \n] {
  if {![string match {set_*put_delay *} $line]} continue
  if {![regexp {^set_(?:in|out)put_delay (\S+) (.*)\[get_ports \{([^\}]+)\}\]$} $line -> value options port]} {
    close $stream
    error "could not read '$line' in $prefix.constraints.sdc"
  }
  set clock none
  regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
  set words [regexp -all -inline {\S+} $options]
  set sides [lmap side {max min} {expr {"-$side" in $words ? $side : [continue]}}]
  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    dict lappend port_delays $port [list $side $clock $value]
  }
}
close $stream

# Time each media port group against its forwarded clock
# The budgets hold in func only. Shift puts its own window on the same ports.
set media_budgets {wdata {clk_dfi 750} rdata {clk_dfi 750} cmd {clk_ca 1330}}
set media_rows {}
set media_notes {}
set media_faults {}
set media_worst {max 1e30 min 1e30}
set media_timed 0
foreach channel {0 1 2 3} {
  dict for {group budget} $media_budgets {
    lassign $budget clock_family external
    set forwarded ${clock_family}_$channel
    set label m${channel}_$group*
    set ports [get_ports -quiet $label]
    if {![llength $ports]} {
      error "remap_engine has no port $label"
    }
    set direction [get_property [lindex $ports 0] direction]

    # Collect the delays of the group's ports
    set limits {max {} min {}}
    set constrained 0
    set wrong {}
    foreach port $ports {
      set name [get_full_name $port]
      if {![dict exists $port_delays $name]} {
        dict set wrong $name "$name with no delay"
        continue
      }
      incr constrained
      set maximums 0
      foreach delay [dict get $port_delays $name] {
        lassign $delay side clock value
        dict set limits $side [lsort -unique [concat [dict get $limits $side] [list "$value $clock"]]]
        if {$side ne "max"} continue
        incr maximums
        if {($clock ne $forwarded || $value != $external) && ![dict exists $wrong $name]} {
          dict set wrong $name [format "%s with %.1f ps against %s" $name $value $clock]
        }
      }
      if {!$maximums} {
        dict set wrong $name "$name with no maximum delay"
      }
    }
    if {$mode eq "func" && [dict size $wrong]} {
      lappend media_faults "media delay $label: [dict size $wrong] of [llength $ports] ports are not held to $external ps\
        against $forwarded, such as [lindex [dict values $wrong] 0]"
    }
    if {!$constrained} {
      lappend media_rows [format "%-11s %5d  not constrained in %s" $label [llength $ports] $mode]
      continue
    }

    # Find the worst path through the group at each side
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    set clocks {}
    foreach side {max min} {
      set worst 1e30
      foreach end [find_timing_paths $through $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
        set reference [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
        lappend clocks [get_name $reference]
      }
      dict set slacks $side $worst
    }
    set clocks [lsort -unique $clocks]
    set timed 0
    set untimed {}
    foreach port $ports {
      if {[get_property $port slack_max] < 1e20 || [get_property $port slack_min] < 1e20} {
        incr timed
      } else {
        lappend untimed [get_full_name $port]
      }
    }
    if {[llength $untimed] > 4} {
      lappend media_notes "  $label: [llength $untimed] ports, such as [lindex $untimed 0]"
    } elseif {[llength $untimed]} {
      lappend media_notes "  $label: [join $untimed {, }]"
    }
    set cells {}
    foreach side {max min} {
      set values [lsort -unique [lmap limit [dict get $limits $side] {lindex $limit 0}]]
      lappend cells [expr {[llength $values] == 1 ? [format %.1f [lindex $values 0]] : [join $values /]}]
      set worst [dict get $slacks $side]
      lappend cells [expr {$worst > 1e20 ? "none" : [format %.1f $worst]}]
    }
    lappend media_rows [format "%-11s %5d %5d  %-12s %8s %8s %8s %8s" $label [llength $ports] $timed \
      [join $clocks ,] {*}$cells]

    # Judge the group
    incr media_timed
    foreach side {max min} check {setup hold} {
      set worst [dict get $slacks $side]
      if {$worst > 1e20} {
        lappend media_faults "media $check $label: no timed path"
        continue
      }
      dict set media_worst $side [expr {min([dict get $media_worst $side], $worst)}]
      if {$worst < 0} {
        lappend media_faults [format "media %s %s: worst slack %.1f ps" $check $label $worst]
      }
    }
  }
}

# Write the media table
set media_report $prefix.media.rpt
set media_lines [list "Media ports of remap_engine against the forwarded clocks, $mode at $corner"]
if {$mode eq "func"} {
  lappend media_lines "Each m*_wdata* and m*_rdata* port must have 750 ps against clk_dfi_N and each m*_cmd* port 1330 ps"
  lappend media_lines "against clk_ca_N, as the maximum external delay."
} else {
  lappend media_lines "The func budgets do not apply in shift. The delays below are the shift constraints' own."
}
lappend media_lines "" [format "%-11s %5s %5s  %-12s %8s %8s %8s %8s" group ports timed clock "max ps" "setup ps" \
  "min ps" "hold ps"]
set media_lines [concat $media_lines $media_rows]
if {[llength $media_notes]} {
  lappend media_lines "Ports without a timed path, which count toward no figure:" {*}$media_notes
}
set stream [open $media_report w]
puts $stream [join $media_lines \n]
close $stream
puts [join $media_lines \n]
puts "Wrote $media_report"

# Judge the media ports
foreach text $media_faults {
  puts "FAIL $text"
  incr faults
}
if {![llength $media_faults]} {
  puts [format "pass media: %d port groups timed, worst setup %.1f ps, worst hold %.1f ps" $media_timed \
    [dict get $media_worst max] [dict get $media_worst min]]
}

# Write the summary
if {[dict get $media_worst max] < 1e20} {
  lappend summary [format "%-5s %-2s  %-10s  media  setup %8.1f ps  hold %8.1f ps" $mode $corner \
    [expr {$clock_tree_built ? "propagated" : "ideal"}] [dict get $media_worst max] [dict get $media_worst min]]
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
