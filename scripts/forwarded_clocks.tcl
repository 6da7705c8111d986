# Forwarded clock alignment

# Load the partition alone or the top flat
# The partition is timed with its own sign-off constraints, and the top with its partitions as the
# other flat checks time it. Clocks are propagated at both levels.
set level $::env(CHECK_LEVEL)
set ::env(CHECK_CLOCK_TREE) 1
if {$level eq "remap_engine"} {
  source scripts/flat_design.tcl
} elseif {$level eq "remap_channel"} {
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  if {$corner ni {WC BC} || $mode ni {func shift}} {
    error "corner $corner or mode $mode is not one of WC BC and func shift"
  }
  set process [dict get {WC SS BC FF} $corner]
  set channel_netlist $::env(CHANNEL_NETLIST)
  set channel_spef [string map [list % $process] $::env(CHANNEL_SPEF)]
  set report_dir $::env(CHECK_REPORTS)
  file mkdir $report_dir
  puts "Partition remap_channel alone, mode $mode, corner $corner, propagated clocks"

  # Read the standard cells and SRAMs of the corner, as flat_design.tcl does
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach flavor {L R SL} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib
        SIMPLE 211120 .lib.gz} {
      lappend libraries $lib_dir/asap7sc7p5t_${family}_${flavor}VT_${process}_nldm_$date$suffix
    }
  }
  lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib
  foreach library $libraries {
    read_liberty $library
  }

  # Link the partition and read its parasitics
  puts "Reading $channel_netlist"
  read_verilog $channel_netlist
  link_design remap_channel
  set blind {}
  foreach inst [get_cells *] {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]]} {
      dict incr blind [get_property $inst ref_name]
    }
  }
  if {[dict size $blind]} {
    error "cells without a timing view: $blind"
  }
  puts "Reading $channel_spef"
  read_spef $channel_spef

  # Read the partition's constraints for the mode
  # The constraints place their port budgets on the mean register arrival of the built tree, as
  # the partition's sign-off does.
  set ::clock_tree_built 1
  puts "Reading constraints/remap_channel.$mode.sdc"
  read_sdc constraints/remap_channel.$mode.sdc

  # Let the forwarding gates pass scan_clk in shift
  # OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held at 1, and the
  # forwarded clocks' latency would then read 0. Hold scan_en at the scan flip-flops' SE pins
  # instead of at its port, as flat_design.tcl does at the top.
  if {$mode eq "shift"} {
    set scan_enables {}
    foreach inst [get_cells -filter "ref_name =~ SDF*" *] {
      lappend scan_enables [$inst find_pin SE]
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    puts "Held scan_en at the SE pins of [llength $scan_enables] scan flip-flops"
  }
  set_propagated_clock [all_clocks]

  # Apply a fault case of tests/cases/
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
  }
} else {
  error "level $level is neither remap_channel nor remap_engine"
}
set limit [dict get [list func $::env(FORWARD_SKEW_PS) shift $::env(FORWARD_SHIFT_SKEW_PS)] $mode]
set prefix $report_dir/${level}_${mode}_$corner
set faults 0

proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

# Name each channel's ports, clocks and cells
# Each entry holds the instance prefix, then the forwarded clock port, its clock and the media
# outputs timed against it for the dfi branch and the ca branch.
if {$level eq "remap_channel"} {
  set channels [dict create remap_channel [list "" \
    dfi {media_dfi_clk clk_dfi_out media_wdata*} ca {media_ca_clk clk_ca_out media_cmd*}]]
} else {
  set channels {}
  foreach channel {0 1 2 3} {
    dict set channels u_channel$channel [list u_channel$channel/ \
      dfi [list m${channel}_dfi_clk clk_dfi_$channel m${channel}_wdata*] \
      ca [list m${channel}_ca_clk clk_ca_$channel m${channel}_cmd*]]
  }
}

# Collect the drivers without parasitics
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
set stream [open $prefix.annotation.rpt]
set unannotated {}
foreach line [split [read $stream] \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
close $stream

# Take the late rising arrival of a clock at a port's own vertex
# A generated clock on an output port starts there, with the latency of its source path as
# its arrival. The clock's edge time is taken off.
proc rising_arrival {port clock} {
  set pin [sta::get_port_pin [get_ports $port]]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    }
  }
  $paths finish
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# Expand the clock path of a forwarded clock
# The capture clock of a hold check into a media output on that clock is the clock's late path,
# and full_clock_expanded shows its generated clocks' source paths pin by pin. Returns the
# capture clock's name and edge time, and a list of {pin edge incr time} from its source to the
# port, or an empty list where the report holds no path.
proc expand {clock outputs report} {
  report_checks -path_delay min -to $outputs -path_group $clock -format full_clock_expanded -fields input_pin \
    -digits 3 -no_line_splits > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set capture ""
  set pins {}
  set section start
  foreach line $lines {
    if {$section eq "start" && [string match "*data arrival time" $line]} {
      set section arrival
    } elseif {$section eq "arrival"
        && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \(rise edge\)$} $line -> edge_time capture]} {
      set section capture
    } elseif {$section eq "capture"} {
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+) \(\S+\)$} $line -> incr time edge pin]} {
        lappend pins [list $pin $edge $incr $time]
      } elseif {[regexp {clock (uncertainty|reconvergence)|output external delay|data required time} $line]} {
        break
      }
    }
  }
  if {$capture eq ""} {
    return {}
  }
  return [list $capture $edge_time $pins]
}

# Find a pin in an expanded path from a position on
proc find_pin {pins pattern from} {
  for {set index $from} {$index < [llength $pins]} {incr index} {
    if {[string match $pattern [lindex $pins $index 0]]} {
      return $index
    }
  }
  return -1
}

# Measure and trace each forwarded clock
# In func each divided clock must run from clk_core through its divider register's clock-to-output,
# its clock mux and the forwarding gate's clock input to the port. In shift the mux passes the
# partition's clk_core pin past the register.
set rows {}
worst_slack -max
dict for {channel entry} $channels {
  set inst [lindex $entry 0]
  set arrivals {}
  foreach {branch names} [lrange $entry 1 end] {
    lassign $names port clock outputs
    set label "$channel $branch"
    if {![llength [get_ports -quiet $port]] || ![llength [get_clocks -quiet $clock]]} {
      fault "forwarded $label: no port $port or no clock $clock"
      continue
    }
    set sources [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
    if {$sources ne [list $port]} {
      fault "forwarded $label: $clock is defined on $sources, not on $port"
      continue
    }
    set arrival [rising_arrival $port $clock]
    if {$arrival eq ""} {
      fault "forwarded $label: no rising arrival of $clock at $port"
      continue
    }
    set media [get_ports -quiet $outputs]
    if {![llength $media]} {
      fault "forwarded $label: no port matches $outputs"
      continue
    }
    set report $prefix.$channel.$branch.rpt
    set trace [expand $clock $media $report]
    if {![llength $trace]} {
      fault "forwarded $label: no hold path of $clock into $outputs to expand, see $report"
      continue
    }
    lassign $trace capture edge_time pins
    if {$capture ne $clock} {
      fault "forwarded $label: the path into $outputs is captured by $capture, not $clock, see $report"
      continue
    }

    # Check the pins that the clock passes
    # Each pair is a cell's input and output, which must follow one another, and the pairs must
    # come in this order.
    set mux ${inst}u_clocks.u_divider.u_${branch}_mux.u_cell
    set gate ${inst}u_clocks.u_${branch}_forward.u_cell
    set stages [list $mux/[expr {$mode eq "func" ? "B1" : "A1"}] $mux/Y $gate/CLK $gate/GCLK]
    set at 0
    if {$mode eq "func"} {
      set at [find_pin $pins ${inst}u_clocks.u_divider.${branch}_q*/CLK 0]
      if {$at < 0 || ![string match [file dirname [lindex $pins $at 0]]/Q* [lindex $pins $at+1 0]]} {
        fault "forwarded $label: $clock does not pass the clock-to-output of ${inst}u_clocks.u_divider.${branch}_q*,\
          see $report"
        continue
      }
    } elseif {[find_pin $pins ${inst}u_clocks.u_divider.*_q*/CLK 0] >= 0} {
      fault "forwarded $label: $clock passes a divider register in shift, see $report"
      continue
    }
    set missing ""
    foreach {input output} $stages {
      set at [find_pin $pins $input $at]
      if {$at < 0 || [lindex $pins $at+1 0] ne $output} {
        set missing "$input to $output"
        break
      }
    }
    if {$missing ne ""} {
      fault "forwarded $label: $clock does not pass $missing after the stages before it, see $report"
      continue
    }
    lassign [lindex $pins end] last edge wire time
    if {$last ne $port || $edge ne "^"} {
      fault "forwarded $label: the expanded path ends at $last ($edge), not on the rise at $port, see $report"
      continue
    }

    # Check the report's arrival against the port's vertex
    set expanded [expr {$time - $edge_time}]
    if {abs($expanded - $arrival) > 0.05} {
      fault [format "forwarded %s: the expanded path reaches %s at %.3f ps and the port's vertex at %.3f ps" \
        $label $port $expanded $arrival]
      continue
    }

    # Check the parasitics of every driver on the path
    set bare {}
    foreach step $pins {
      if {[dict exists $unannotated [lindex $step 0]]} {
        lappend bare [lindex $step 0]
      }
    }
    if {[llength $bare]} {
      fault "forwarded $label: drivers without parasitics on the path of $clock: $bare"
      continue
    }
    dict set arrivals $branch $arrival
    puts [format "Traced %s from %s through %d pins, %s at %.1f ps, the last wire %.1f ps" $clock \
      [lindex $pins 0 0] [llength $pins] $port $arrival $wire]
  }

  # Judge the pair
  if {[dict size $arrivals] != 2} {
    lappend rows [format "%-13s %-5s %-6s %-13s %8s %8s %8s %6s  %s" $level $mode $corner $channel - - - $limit FAIL]
    fault "forwarded $channel: the pair could not be measured"
    continue
  }
  set dfi [dict get $arrivals dfi]
  set ca [dict get $arrivals ca]
  set difference [expr {$dfi - $ca}]
  set verdict [expr {abs($difference) <= $limit ? "pass" : "FAIL"}]
  lappend rows [format "%-13s %-5s %-6s %-13s %8.1f %8.1f %8.1f %6s  %s" $level $mode $corner $channel $dfi $ca \
    $difference $limit $verdict]
  set text [format "forwarded %s: rising edges %.1f ps apart (dfi %.1f ps, ca %.1f ps), limit %s ps" $channel \
    $difference $dfi $ca $limit]
  if {$verdict eq "pass"} {
    puts "pass $text"
  } else {
    fault $text
  }
}

# Write the table and the verdict
set header [format "%-13s %-5s %-6s %-13s %8s %8s %8s %6s  %s" level mode corner channel "dfi ps" "ca ps" \
  "diff ps" limit verdict]
set stream [open $prefix.rows w]
puts $stream [join $rows \n]
close $stream
puts "Late rising arrival of the forwarded clocks at the ports, with the constraints' derates, from the"
puts "clock's edge at its input port, whose driving cell is counted in both branches alike"
puts $header
puts [join $rows \n]
if {$faults} {
  puts "forwarded_clocks: FAIL ($faults faults) for $level in $mode at $corner"
  exit 1
}
puts "forwarded_clocks: PASS for $level in $mode at $corner"
