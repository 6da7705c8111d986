# Scan chain heads

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/scan_stitch.odb
read_libraries
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_excluded_end {inst} {
  foreach pattern $::scan_end_excludes {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Return a flop's output net, making one for an unconnected output
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# Remove the repeaters that drive a net without loads
proc remove_dead_repeaters {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::removed_repeaters
    set net $input
  }
}
set removed_repeaters 0

proc move_sink {sink net} {
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$old ne "NULL"} {
    remove_dead_repeaters $old
  }
}

# Find the instance whose output drives a net, through repeaters
proc driver_before {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the port that drives a net, through repeaters
proc port_before {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find a flop's scan input among a net's loads, through repeaters
proc scan_input_after {net flop} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $flop && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Read the stitched chains
set report_file $build_dir/reports/scan_chains.rpt
set listing_file $build_dir/reports/scan_chains.txt
set report_lines [split [string trimright [read [set channel [open $report_file]]]] "\n"]
close $channel
set tails {}
foreach line $report_lines {
  if {[regexp {^scan_in\[} $line]} {
    error "$report_file lists chain heads already, stitch the chains again first"
  }
  if {[regexp {tail (\S+) for} $line -> name]} {
    dict set tails $name 1
  }
}
set chains {}
set ends {}
set channel [open $listing_file]
while {[gets $channel line] >= 0} {
  set fields [lsearch -all -inline -not -exact [split [string trim $line] " "] ""]
  if {![llength $fields]} continue
  set members [lrange $fields 1 end]
  dict set chains [lindex $fields 0] $members
  dict set ends [lindex $members 0] 1
  dict set ends [lindex $members end] 1
}
close $channel
puts "Scan heads: [dict size $chains] chains of this level, [dict size $tails] tails"

# Collect the partitions' scan inputs with the height of their ports
set block_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "remap_channel"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_in\[\d+\]$} $pin]} continue
    set port [port_before [$iterm getNet]]
    if {$port eq ""} {
      error "[$inst getName]/$pin is not driven from a scan_in port"
    }
    set box [[$block findBTerm $port] getBBox]
    lappend block_inputs [list $iterm $port [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set block_inputs [lsort -integer -index 2 $block_inputs]

# Rank the candidate heads by distance from the west edge
# Tails, chain ends and the reset pipeline's flops stay where they are.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $tails $name] || [dict exists $ends $name] || [is_excluded_end $inst]} continue
  lappend candidates [list $inst {*}[centre $inst]]
}
set candidates [lsort -integer -index 1 $candidates]

# Take each head out of its chain
# Only a flop whose neighbours drive and load it through repeaters alone is taken, so that
# no lockup latch is bypassed and its successor stays on the same clock branch.
set heads {}
foreach candidate $candidates {
  if {[llength $heads] == [llength $block_inputs]} break
  set inst [lindex $candidate 0]
  set name [$inst getName]
  set chain ""
  dict for {chain_name members} $chains {
    set position [lsearch -exact $members $name]
    if {$position >= 0} {
      set chain $chain_name
      break
    }
  }
  if {$chain eq "" || $position == 0 || $position == [llength $members] - 1} continue
  set previous [$block findInst [lindex $members [expr {$position - 1}]]]
  set next [$block findInst [lindex $members [expr {$position + 1}]]]
  set input_net [[$inst findITerm SI] getNet]
  if {[driver_before $input_net] ne $previous} continue
  set sink [scan_input_after [output_net $inst] $next]
  if {$sink eq ""} continue
  move_sink $sink $input_net
  dict set chains $chain [lreplace $members $position $position]
  lappend heads $candidate
}
if {[llength $heads] < [llength $block_inputs]} {
  error "found [llength $heads] heads for [llength $block_inputs] partition chains"
}
set heads [lsort -integer -index 2 $heads]

# Insert each head between its scan_in port and partition
# The port buffer, if any, is moved next to the head, and the repeaters of the old net across
# the die are removed. repair_design buffers the head's output again.
set head_rows {}
set head_listing {}
foreach entry $block_inputs head $heads {
  lassign $entry iterm port
  set inst [lindex $head 0]
  set port_net [[$block findBTerm $port] getNet]
  foreach load [$port_net getITerms] {
    set buffer [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
      lassign [centre $inst] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set port_net [[$buffer findITerm Y] getNet]
      break
    }
  }
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $port_net
  move_sink $iterm [output_net $inst]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lappend head_rows [format "%-12s %6s flops %2s lockups  head %s for %s" $port 1 0 [$inst getName] $pin]
  lappend head_listing "$port [$inst getName]"
}
global_connect
puts "Scan heads: [llength $heads] heads, $removed_repeaters repeaters removed"

# Rewrite the chain report with the new lengths
set report [open $report_file w]
foreach line $report_lines {
  if {[regexp {^(scan\[\d+\])\s+\d+ flops\s+(\d+) lockups  (.*)$} $line -> chain lockups rest]} {
    set line [format "%-12s %6d flops %2d lockups  %s" $chain [llength [dict get $chains $chain]] $lockups $rest]
  }
  puts $report $line
}
foreach line $head_rows {
  puts $line
  puts $report $line
}
close $report
set listing [open $listing_file w]
dict for {chain members} $chains {
  puts $listing "$chain [join $members]"
}
foreach line $head_listing {
  puts $listing $line
}
close $listing

# Repair the heads' new loads
read_constraints
set_parasitics_model
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design

report_stage scan_heads
write_stage scan_stitch
