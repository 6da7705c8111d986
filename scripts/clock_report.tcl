# Clock insertion and skew, flat

# Clocks are judged in func mode and propagated, whatever the flat timing runs with.
set ::env(CHECK_MODE) func
set ::env(CHECK_CLOCK_TREE) 1
source scripts/flat_design.tcl
set core_limit $::env(CLOCK_CORE_INSERTION_PS)
set divided_limit $::env(CLOCK_DIVIDED_INSERTION_PS)
set skew_limit $::env(CLOCK_SKEW_PS)
set crossing_limit $::env(CLOCK_CROSSING_SKEW_PS)
set faults 0
set lines {}

proc note {text} {
  lappend ::lines $text
  puts $text
}

proc fault {text} {
  incr ::faults
  note "FAIL $text"
}

# Late arrival of a rising edge
proc arrival {object} {
  set arrival [get_property $object arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e20} {
    error "no clock arrival at [get_full_name $object]"
  }
  return $arrival
}

# Take the driving cell off every latency
# The constraints put a driving cell on the clk_core port, outside the block. Its delay shows only
# at the port's loads, so their arrival, with the short wire from the port, is taken off.
set port_loads {}
foreach pin [get_fanout -from [get_ports clk_core] -flat -pin_levels 1] {
  if {[get_full_name $pin] ne "clk_core"} {
    lappend port_loads $pin
  }
}
if {![llength $port_loads]} {
  error "the clk_core port drives no pin"
}
set port_arrival [tcl::mathfunc::min {*}[lmap pin $port_loads {arrival $pin}]]
puts [format "The driving cell of the clk_core port takes %.1f ps" $port_arrival]

proc latency {pin} {
  return [expr {[arrival $pin] - $::port_arrival}]
}

# Find the flip-flops of each clock
# Each flip-flop belongs to the one clock that the timer propagates to it. Macros' clock pins
# are left out, and every flip-flop must be of a rising-edge kind.
set sinks {}
set owner {}
set registers [all_registers -edge_triggered -clock_pins]
puts "Measuring the clock arrival at [llength $registers] register clock pins"
foreach pin $registers {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *_ASAP7_75t_* $master]} continue
  set name [get_full_name $pin]
  if {![regexp {^(SDFH|DFFH|DFFASRH|ASYNC_DFFH)} $master]} {
    error "$name belongs to $master, which is no rising-edge flip-flop"
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "$name is clocked by [llength $clocks] clocks: [lmap clock $clocks {get_name $clock}]"
  }
  set clock [lindex $clocks 0]
  if {[$clock time rise] != 0.0} {
    error "[get_name $clock] rises at [$clock time rise], not at 0"
  }
  set clock_name [get_name $clock]
  if {$clock_name eq "clk_core"} {
    set family clk_core
  } elseif {![regexp {_(clk_dfi|clk_ca)$} $clock_name -> family]} {
    error "$name is clocked by $clock_name"
  }
  dict set owner $name $clock_name
  dict set sinks $family $name [latency $pin]
}
foreach family {clk_core clk_dfi clk_ca} {
  if {![dict exists $sinks $family]} {
    error "$family reaches no flip-flop"
  }
}

# Judge insertion and skew over the whole block
proc spread {latencies} {
  set order [lsort -real -stride 2 -index 1 $latencies]
  return [list [lindex $order 1] [lindex $order end] [lindex $order 0] [lindex $order end-1]]
}
note "Clock report, func mode, corner $corner"
note "Netlists $channel_netlist and $engine_netlist"
note "Parasitics $channel_spef and $engine_spef"
note "Latency is the late arrival at each flip-flop from the clk_core port, with the constraints'"
note [format "derates, less the %.1f ps of the port's driving cell." $port_arrival]
note ""
note [format "%-9s %7s %8s %8s %8s %10s %8s" clock flops "min ps" "max ps" "skew ps" "max limit" "skew lim"]
set extremes {}
foreach family {clk_core clk_dfi clk_ca} {
  set latencies [dict get $sinks $family]
  lassign [spread $latencies] earliest latest early_pin late_pin
  set limit [expr {$family eq "clk_core" ? $core_limit : $divided_limit}]
  set skew [expr {$latest - $earliest}]
  note [format "%-9s %7d %8.1f %8.1f %8.1f %10s %8s" $family [dict size $latencies] $earliest $latest $skew \
    $limit $skew_limit]
  lappend extremes [format "  %-9s earliest %s, latest %s" $family $early_pin $late_pin]
  dict set figures $family [list $latest $skew $limit]
}
foreach line $extremes {
  note $line
}
foreach family {clk_core clk_dfi clk_ca} {
  lassign [dict get $figures $family] latest skew limit
  if {$latest > $limit} {
    fault [format "insertion %s: %.1f ps, limit %s ps" $family $latest $limit]
  }
  if {$skew > $skew_limit} {
    fault [format "skew %s: %.1f ps, limit %s ps" $family $skew $skew_limit]
  }
}

# Find the flip-flops on crossing paths in each partition
# Every path between two of the partition's clocks names its capturing flip-flop. The launching
# ones are all the flip-flops of the launch clock in the fan-in of those endpoints, because the
# timer names only the worst startpoint of each endpoint. Clock gates and macros are left out.
proc clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  if {![string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
    return ""
  }
  set clock_pin [$inst find_pin CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  return [get_full_name $clock_pin]
}
set rows {}
set crossing_extremes {}
set crossing_faults {}
foreach inst $partitions {
  set name [get_full_name $inst]
  puts "Tracing the paths between the clocks of $name"
  set local [dict create clk_core clk_core clk_dfi ${name}_clk_dfi clk_ca ${name}_clk_ca]
  set members {}
  dict for {from from_clock} $local {
    dict for {to to_clock} $local {
      if {$from eq $to} continue
      set ends [find_timing_paths -from [get_clocks $from_clock] -to [get_clocks $to_clock] -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 1]
      set endpoints {}
      foreach end $ends {
        set endpoint [get_property $end endpoint]
        set capture [clock_pin $endpoint]
        if {![dict exists $owner $capture] || ![string match $name/* $capture]} continue
        dict set members $capture $to
        lappend endpoints $endpoint
      }
      if {![llength $endpoints]} continue
      foreach start [get_fanin -to $endpoints -flat -startpoints_only] {
        set launch [clock_pin $start]
        if {$launch ne "" && [dict exists $owner $launch] && [dict get $owner $launch] eq $from_clock} {
          dict set members $launch $from
        }
      }
    }
  }
  if {![dict size $members]} {
    lappend crossing_faults "crossing $name: no path between its clocks was found"
    continue
  }
  set latencies {}
  set counts {clk_core 0 clk_dfi 0 clk_ca 0}
  dict for {pin family} $members {
    dict incr counts $family
    lappend latencies $pin [dict get $sinks $family $pin]
  }
  lassign [spread $latencies] earliest latest early_pin late_pin
  set skew [expr {$latest - $earliest}]
  lappend rows [format "%-11s %6d %6d %6d %8.1f %8.1f %8.1f %8s" $name {*}[dict values $counts] $earliest $latest \
    $skew $crossing_limit]
  lappend crossing_extremes [format "  %-11s earliest %s, latest %s" $name $early_pin $late_pin]
  if {$skew > $crossing_limit} {
    lappend crossing_faults [format "crossing skew %s: %.1f ps, limit %s ps" $name $skew $crossing_limit]
  }
}
note ""
note "Flip-flops on paths between clk_core, clk_dfi and clk_ca within each partition"
note [format "%-11s %6s %6s %6s %8s %8s %8s %8s" partition core dfi ca "min ps" "max ps" "skew ps" "limit"]
foreach line [concat $rows $crossing_extremes] {
  note $line
}
foreach text $crossing_faults {
  fault $text
}

# Write the report and the verdict
set verdict [expr {$faults ? "FAIL ($faults faults)" : "PASS"}]
note ""
note "clock_report: $verdict at $corner"
set stream [open $report_dir/clock_report_$corner.txt w]
puts $stream [join $lines \n]
close $stream
puts "Wrote $report_dir/clock_report_$corner.txt"
exit [expr {$faults ? 1 : 0}]
