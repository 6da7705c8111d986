# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/global_place.odb
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]

# Find the net that roots a clock pin's tree
# The walk passes buffers, inverters and clock gates, and stops at a port or at any other
# driver, such as a clock mux. Flops with one root share a branch in shift mode.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leave out the heads of the hardened blocks' chains
# Their scan input already takes the scan port, as their data input does.
proc is_chain_head {inst} {
  foreach pattern $::scan_chain_heads {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Collect the scan flops with their place and branch
set flops {}
set branches {}
set port_branch ""
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[is_chain_head $inst]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict set branches [$root getName] 1
  if {[llength [$root getBTerms]]} {
    set port_branch [$root getName]
  }
  lappend flops [list $inst {*}[centre $inst] [$root getName]]
}
set branch_order [lsort [dict keys $branches]]
puts "Scan stitch: [llength $flops] scan flops on [llength $branch_order] clock branches"
foreach branch $branch_order {
  puts "Scan stitch: branch $branch"
}

# Keep the reset input registers away from the chain ends
proc is_excluded_end {inst} {
  foreach pattern $::scan_end_excludes {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Order one chain's flops
# The chain runs out from the scan ports' edge along the first half of its strip on the port
# clock's branch, through the flops of each other branch, and back along the second half, so
# both ends lie near the ports and the chain changes branch only between groups.
proc order_chain {members} {
  if {$::scan_pin_edge eq "north"} {
    set across 1
    set along 2
    set outward -decreasing
    set back -increasing
  } else {
    set across 2
    set along 1
    set outward -increasing
    set back -decreasing
  }
  set middle {}
  set start {}
  set finish {}
  foreach branch $::branch_order {
    set group [lsort -integer -index $across [lsearch -all -inline -exact -index 3 $members $branch]]
    if {![llength $group]} continue
    set half [expr {[llength $group] / 2}]
    set first [lsort -integer $outward -index $along [lrange $group 0 [expr {$half - 1}]]]
    set second [lsort -integer $back -index $along [lrange $group $half end]]
    if {$branch eq $::port_branch} {
      set start $first
      set finish $second
    } else {
      lappend middle {*}$first {*}$second
    }
  }
  set order [concat $start $middle $finish]

  # Move an excluded end to the front
  while {[is_excluded_end [lindex $order end 0]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  return $order
}

# Split the flops into strips, one a chain
proc split_strips {members count} {
  set index [expr {$::scan_pin_edge eq "north" ? 1 : 2}]
  set members [lsort -integer -index $index $members]
  set strips {}
  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend strips [lrange $members $first $last]
  }
  return $strips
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

# Find the net and pin that a scan port joins
# A port buffer stands between them when the flow buffered the port.
proc input_port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return $net
}

proc output_port_sink {name} {
  set bterm [$::block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

# Follow a net through repeaters to the output port that it drives
proc port_after {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
}

# Remove the tie cell or repeaters that drive a net without loads
proc remove_dead_repeaters {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [expr {[string match TIE* [[$driver getMaster] getName]] ? "NULL" : [[$driver findITerm A] getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::removed_repeaters
    set net $input
  }
}
set removed_repeaters 0

# Move a sink to a new net, and remove the tie cell or repeaters that it leaves without loads
proc move_sink {sink net} {
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$old ne "NULL"} {
    remove_dead_repeaters $old
  }
}

# Insert a lockup latch between two branches
# The latch is clocked by the launching flop's clock and opens while it is low, so the
# next branch sees the data change half a cycle later.
set lockup_master [$db findMaster $scan_lockup_cell]
set lockups 0
proc lockup {from to} {
  set name "scan_lockup_$::lockups"
  incr ::lockups
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  lassign [centre $to] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $from]
  set net [odb::dbNet_create $::block "${name}_q"]
  [$latch findITerm Q] connect $net
  return $net
}

# Stitch one chain from its input net to its output sink
set chain_report {}
proc stitch {name input sink members} {
  set net $input
  set previous ""
  set count 0
  set latches 0
  foreach member $members {
    lassign $member inst x y branch
    if {$previous ne "" && [lindex $previous 3] ne $branch} {
      set net [lockup [lindex $previous 0] $inst]
      incr latches
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst]
    set previous $member
    incr count
  }
  move_sink $sink $net
  set first [[lindex $members 0 0] getName]
  set last [[lindex $members end 0] getName]
  lappend ::chain_report [format "%-12s %6d flops %2d lockups  first %s  last %s" $name $count $latches $first $last]
  lappend ::chain_members [list $name [lmap member $members {[lindex $member 0] getName}]]
}

# End each hardened block's chains on a flop of this level
# The block's scan_out pins are far from the level's scan ports, so each chain ends on a flop
# of this level next to the ports, which leaves the wire across the die to the shift clock.
set tails {}
set tail_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "remap_channel"} {
    incr tail_count $scan_chains
  }
}
if {$tail_count} {
  set candidates {}
  foreach flop $flops {
    if {![is_excluded_end [lindex $flop 0]]} {
      lappend candidates $flop
    }
  }
  set tails [lsort -integer -index 2 [lrange [lsort -integer -index 1 $candidates] 0 [expr {$tail_count - 1}]]]
  set tail_set {}
  foreach tail $tails {
    dict set tail_set [lindex $tail 0] 1
  }
  set kept {}
  foreach flop $flops {
    if {![dict exists $tail_set [lindex $flop 0]]} {
      lappend kept $flop
    }
  }
  set flops $kept

  # Pair the tails with the block chains by the height of their scan_out ports
  set ends {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "remap_channel"} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_out\[(\d+)\]$} $pin]} continue
      set port [port_after [$iterm getNet]]
      if {$port eq ""} {
        error "[$inst getName]/$pin reaches no scan_out port"
      }
      set box [[$block findBTerm $port] getBBox]
      lappend ends [list $iterm $port [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set ends [lsort -integer -index 2 $ends]
  foreach end $ends tail $tails {
    lassign $end iterm port
    set inst [lindex $tail 0]
    set sink [output_port_sink $port]
    set block_net [$iterm getNet]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $block_net
    move_sink $sink [output_net $inst]
    lappend chain_report [format "%-12s %6s flops %2s lockups  tail %s for %s" $port 1 0 [$inst getName] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}

# Stitch this level's own chains
set chain_members {}
set strips [split_strips $flops $scan_chains]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$chain + $scan_port_offset}]
  stitch "scan\[$port\]" [input_port_net "scan_in\[$port\]"] [output_port_sink "scan_out\[$port\]"] \
    [order_chain [lindex $strips $chain]]
}
global_connect

# Report the chains
set report [open $build_dir/reports/scan_chains.rpt w]
foreach line $chain_report {
  puts $line
  puts $report $line
}
close $report
set listing [open $build_dir/reports/scan_chains.txt w]
foreach chain $chain_members {
  puts $listing "[lindex $chain 0] [join [lindex $chain 1]]"
}
close $listing
puts "Scan stitch: $lockups lockup latches, $removed_repeaters repeaters removed"

# Repair the loads that the chains added
read_constraints
set_parasitics_model
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design

report_stage scan_stitch
write_stage scan_stitch
