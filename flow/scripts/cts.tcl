# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner.tcl]

read_db $build_dir/detail_place.odb
read_corner WC
read_constraints
set_parasitics_model
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set clock_port clk_core

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, and the trees are routed on M5 and above at 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# their registers. They join the register tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "Clock tree: [llength $sram_clocks] SRAM clock pins held off the tree"

# Take the clock mux test inputs and the forwarding gates off the tree
# The tree builder balances a mux's test input as a leaf of clk_core and delays it to the
# register latency, which put the divided branches 400 ps late in shift. The test inputs are fed
# from the clock entry after the tree. The forwarding gates would take a macro tree at each
# divided root, behind a split buffer, so they join the nearest leaf of their clock instead.
set test_inputs {}
set forward_clocks {}
# Only a partition has divided clock muxes. The top's test clock mux is left to the tree builder.
proc is_divided_clock_mux {inst} {
  return [string match *.u_divider.*_mux.u_cell [$inst getName]]
}
foreach inst [$block getInsts] {
  if {[is_divided_clock_mux $inst]} {
    set iterm [$inst findITerm A1]
    lappend test_inputs $iterm
    $iterm disconnect
  } elseif {[string match *_forward.u_cell [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend forward_clocks [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $test_inputs] mux test inputs and [llength $forward_clocks] forwarding gates held off the tree"

# Build the trees
# SLVT buffers keep the insertion delay inside its budget at the top, where a partition's tree
# hangs below the top's trunk.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 40
# Dummy loads are left out, because the tree builder stops when it looks for their layout (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Take out the tree builder's delay buffers in a level with divided clocks
# They balance the register tree against the clock gates' tree, but they held back every
# ungated register, the clk_core crossings among them, by 23 ps at SS. At the top they match
# the top's registers to the partitions' latency and stay.
foreach inst [$block getInsts] {
  if {![llength $test_inputs] || ![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  puts "Clock tree: delay buffer taken out of [$input getName]"
}

# Hang each SRAM and forwarding gate on the leaf net of the nearest register of its clock
proc clock_leaf_near {inst root} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach flop $::flops_by_root($root) {
    set flop_box [$flop getBBox]
    set distance [expr {abs([$flop_box xMin] - $x) + abs([$flop_box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return [[$best findITerm CLK] getNet]
}

# Group the registers by the net that fed the SRAMs before the tree
# Each register's clock net is walked up through the new buffers to its root.
array set flops_by_root {}
set sram_roots {}
foreach entry [concat $sram_clocks $forward_clocks] {
  dict set sram_roots [[lindex $entry 1] getName] 1
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  while {![dict exists $sram_roots [$net getName]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      set net ""
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne ""} {
    lappend flops_by_root([$net getName]) $inst
  }
}
foreach entry $sram_clocks {
  lassign $entry inst root
  if {![info exists flops_by_root([$root getName])]} {
    error "no register shares the clock of [$inst getName]"
  }
  set leaf [clock_leaf_near $inst [$root getName]]
  [$inst findITerm clk] connect $leaf
  puts "Clock tree: [$inst getName] on [$leaf getName]"
}
foreach entry $forward_clocks {
  lassign $entry inst root
  set leaf [clock_leaf_near $inst [$root getName]]
  [$inst findITerm CLK] connect $leaf
  puts "Clock tree: [$inst getName] on [$leaf getName]"
}

# Clock the dividers from the clock entry
# The divided trees start at the divider registers. Clocked at the core tree's leaves they
# arrived 240 ps (FF) to 400 ps (SS) after the core registers at the crossings, so the divider
# registers take clk_core from a buffer ahead of the tree. The buffer sits beside them, because
# the port net already runs to the core tree's root at mid-height, and from the port it drove
# 114 um of wire. The divider registers, the inverters after them and the clock muxes are sized
# up or made SLVT, because their delay adds to every divided clock's latency.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set db [ord::get_db]
set clock_bterm [$block findBTerm $clock_port]
set clock_entry [$clock_bterm getNet]
set entry_buffer ""
set clock_muxes {}
foreach inst [$block getInsts] {
  if {![is_divided_clock_mux $inst]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    set inverters {}
    while {$driver ne "" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
      lappend inverters [$driver getInst]
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} continue
    set divider [$driver getInst]
    if {$entry_buffer eq ""} {
      set entry_buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] divider_clock_buffer]
      $entry_buffer setLocation {*}[$divider getLocation]
      $entry_buffer setPlacementStatus PLACED
      [$entry_buffer findITerm A] connect $clock_entry
      set divider_clock [odb::dbNet_create $block divider_clock]
      $divider_clock setSigType CLOCK
      [$entry_buffer findITerm Y] connect $divider_clock
    }
    [$divider findITerm CLK] disconnect
    [$divider findITerm CLK] connect $divider_clock
    $divider swapMaster [$db findMaster SDFHx4_ASAP7_75t_SL]
    foreach inverter $inverters {
      regsub {x[0-9p]+_ASAP7_75t_\w+$} [[$inverter getMaster] getName] {x4_ASAP7_75t_SL} stronger
      $inverter swapMaster [$db findMaster $stronger]
    }
    puts "Clock tree: [$divider getName] on [$divider_clock getName], ahead of the tree"
  }
  $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  lappend clock_muxes $inst
}

proc buffer_loads {net loads name location} {
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx12_ASAP7_75t_SL] ${name}_buffer]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

if {[llength $clock_muxes]} {
  # Feed the mux test inputs from the clock entry
  # Two buffers stand in for the divider register and its inverter, so that scan_clk reaches the
  # divided branches in shift about when the divided clocks reach them in func.
  set test_entry [buffer_loads $divider_clock {} test_clock_entry [$entry_buffer getLocation]]
  buffer_loads $test_entry $test_inputs test_clock [$entry_buffer getLocation]
  puts "Clock tree: [llength $test_inputs] mux test inputs on test_clock"

  # Level the divided trees
  # Buffers go ahead of each divided root, and ahead of each divided register, until every one of
  # them sits at the depth of the deepest divided tree. The clk_ca tree is a level shallower than
  # the clk_dfi tree, and the tree builder hangs a stray register straight on a branch, so both
  # reached the crossings 35 to 60 ps ahead of the clk_dfi leaves at SS.
  proc clock_sinks {net depth} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        lappend sinks [list $iterm $depth]
      }
    }
    return $sinks
  }
  set divided_sinks {}
  set divided_depth 0
  foreach inst $clock_muxes {
    set sinks [clock_sinks [[$inst findITerm Y] getNet] 0]
    dict set divided_sinks $inst $sinks
    foreach sink $sinks {
      set divided_depth [expr {max($divided_depth, [lindex $sink 1])}]
    }
  }
  set padded 0
  dict for {inst sinks} $divided_sinks {
    set root [[$inst findITerm Y] getNet]
    set depth [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    for {set level $depth} {$level < $divided_depth} {incr level} {
      set loads {}
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set root [buffer_loads $root $loads [$root getName]_level_$level [$inst getLocation]]
      incr padded
    }
    foreach sink $sinks {
      lassign $sink iterm sink_depth
      set net [$iterm getNet]
      for {set level $sink_depth} {$level < $depth} {incr level} {
        incr padded
        set net [buffer_loads $net [list $iterm] divided_clock_$padded [[$iterm getInst] getLocation]]
      }
    }
  }
  puts "Clock tree: $padded buffers level the divided trees at depth $divided_depth"
}
global_connect

# Regroup each chain by clock leaf
# Neighbours in a chain on different leaves of the tree need hold buffers. Within each stretch
# of one branch, between lockups, the flops are grouped by leaf net in the order in which the
# chain first reaches each leaf. The stretch keeps its first and last flop, so the ports and
# lockups keep their nets.
proc chain_successor {net} {
  set nets [list $net]
  set found ""
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        return $inst
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        return $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}
proc regroup {members} {
  if {[llength $members] < 4} {
    return 0
  }
  set order {}
  foreach inst [lrange $members 1 end-1] {
    dict lappend order [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set regrouped [concat [list [lindex $members 0]] {*}[dict values $order] [list [lindex $members end]]]
  set previous [lindex $regrouped 0]
  foreach inst [lrange $regrouped 1 end] {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [[$previous findITerm QN] getNet]
    remove_dead_buffers $old
    set previous $inst
  }
  return [dict size $order]
}
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
set stretches 0
set leaves 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set members {}
  set inst [chain_successor [$bterm getNet]]
  while {$inst ne ""} {
    if {[string match scan_lockup_* [$inst getName]]} {
      incr leaves [regroup $members]
      incr stretches
      set members {}
      set inst [chain_successor [[$inst findITerm Q] getNet]]
    } else {
      lappend members $inst
      set inst [chain_successor [[$inst findITerm QN] getNet]]
    }
  }
  incr leaves [regroup $members]
  incr stretches
}
puts "Clock tree: $stretches chain stretches regrouped over $leaves leaf groups"

# Legalize and save the tree
# Repair runs in a session of its own, because the constraints read before the tree would keep
# their port delays beside the ones that the tree's budgets add.
detailed_placement
write_db $build_dir/cts_tree.odb
puts "Wrote $build_dir/cts_tree.odb"
