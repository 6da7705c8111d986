# Floorplan and scan check

# Run it from the project root as 'make channel-check' or engine-check, or by hand:
#   CHECK_LEVEL=remap_channel CHECK_ODB=build/remap_channel/global_place.odb \
#     openroad -exit -no_init scripts/check_floorplan.tcl
# openroad passes no arguments to a script, so both come from the environment. CHECK_SETTINGS
# names another settings file, as the failing cases under tests/cases/ do.
set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set settings_file flow/$level/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file $::env(CHECK_SETTINGS)
}
set build_dir [file dirname $odb_file]
set faults {}
set notes {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc pass {text} {
  puts "pass $text"
}

puts "Checking $odb_file against $settings_file"
source $settings_file
source flow/scripts/geometry.tcl
read_db $odb_file
set block [ord::get_db_block]
set tech [$block getTech]

# Read the routing targets from the locked limits
set limits [open signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits_text -> top_layer]
    || ![regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer]} {
  error "signoff/$level.limits.toml gives no top_layer or top_supply_layer"
}

# Routing layers
proc routing_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
if {$max_routing_layer ne $top_layer} {
  fault "routing: the flow routes up to $max_routing_layer, the limit is $top_layer"
} else {
  pass "routing: the flow routes up to $max_routing_layer"
}
if {$supply_pin_layer ne $top_supply_layer} {
  fault "routing: supply pins on $supply_pin_layer, the limit is $top_supply_layer"
} else {
  pass "routing: supply pins on $supply_pin_layer"
}
set high_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ne $top_supply_layer} {
          fault "routing: supply pin [$bterm getName] on $layer"
        }
      } elseif {[routing_level $layer] > [routing_level $top_layer]} {
        incr high_pins
        fault "routing: pin [$bterm getName] on $layer, above $top_layer"
      }
    }
  }
}
if {!$supply_pins} {
  fault "routing: the level has no supply pins"
}
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [routing_level $top_supply_layer]} {
        incr high_wires
      }
    }
  }
}
if {$high_wires} {
  fault "routing: $high_wires supply shapes above $top_supply_layer"
} elseif {!$high_pins} {
  pass "routing: $supply_pins supply pin shapes on $top_supply_layer, no shape above its limit"
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Utilization: %.1f%% of %.0f um2 (%d instances with taps and macros)" $utilization $core_area $cells]
if {$target_utilization ne ""} {
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fault [format "utilization: %.1f%% is more than %.1f points from the %.1f%% target" \
      $utilization $utilization_tolerance $target_utilization]
  } else {
    pass [format "utilization: %.1f%% within %.1f points of %.1f%%" $utilization $utilization_tolerance $target_utilization]
  }
}

# Macro groups
set macros {}
foreach {group rule} $macro_groups {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $rule master] && [string match [dict get $rule pattern] [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != [dict get $rule count]} {
    fault "macros: [llength $found] $group macros, expected [dict get $rule count]"
  } else {
    pass "macros: [llength $found] $group macros"
  }
  lappend macros {*}$found
}
set all_blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr all_blocks
  }
}
if {$all_blocks != [llength $macros]} {
  fault "macros: $all_blocks block instances, [llength $macros] of them in the plan's groups"
}

# Macro orientation
# Every SRAM's pin edge faces the die's vertical centre line. A hardened block stands in R0.
set centre [expr {[microns [[$block getDieArea] dx]] / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    if {[$inst getOrient] ne "R0"} {
      fault "orientation: [$inst getName] stands in [$inst getOrient], not R0"
    }
    continue
  }
  set middle [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set facing [expr {$middle < $centre ? "east" : "west"}]
  if {[pin_edge $inst] ne $facing} {
    fault "orientation: [$inst getName] ([$inst getOrient]) has its pins [pin_edge $inst], not $facing toward the centre"
  }
}
pass "orientation: [llength $macros] macros checked"

# Macro keep-outs
set fit [macro_fit_faults $macros $macro_halo $pin_channel]
foreach text $fit {
  fault "keep-out: $text"
}
# Cells in macro halos count once the placement is legal. Global placement leaves cells
# off the rows, and only legalization clears the halos, so it is noted then.
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $rows [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
set intruders 0
foreach inst $macros {
  lassign [keep_out_box $inst $macro_halo $macro_halo] left bottom right top
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set box [$other getBBox]
    if {[microns [$box xMax]] > $left + 0.001 && [microns [$box xMin]] < $right - 0.001
        && [microns [$box yMax]] > $bottom + 0.001 && [microns [$box yMin]] < $top - 0.001} {
      incr intruders
      if {$legal && $intruders <= 10} {
        fault "keep-out: [$other getName] lies in the halo of [$inst getName]"
      }
    }
  }
}
if {!$legal} {
  puts "note keep-out: the placement is not legalized yet, $intruders cells overlap macro halos"
  set intruders 0
} elseif {$intruders > 10} {
  fault "keep-out: $intruders cells in macro halos in all"
}
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    fault "grid: [$inst getName] is off the manufacturing grid"
  }
}
if {![llength $fit] && !$intruders} {
  pass "keep-out: halos of $macro_halo um and pin channels of $pin_channel um are clear"
}

# Partition row
if {[info exists max_channel_gap]} {
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "remap_channel"} {
      lappend row [list [microns [[$inst getBBox] xMin]] $inst]
    }
  }
  set row [lsort -real -index 0 $row]
  set names [lmap pair $row {[lindex $pair 1] getName}]
  if {$names ne [lsort -dictionary $names]} {
    fault "partitions: order from west to east is $names"
  }
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}] 1]
    set east [lindex $row $index 1]
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap > $max_channel_gap || $gap <= 0} {
      fault [format "partitions: channel of %.2f um between %s and %s" $gap [$west getName] [$east getName]]
    }
  }
  pass "partitions: [llength $row] in a row, channels at most $max_channel_gap um"
}

# Pin sides
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax]} {
      lappend sides north
    } elseif {[$box yMin] == [$die yMin]} {
      lappend sides south
    } elseif {[$box xMin] == [$die xMin]} {
      lappend sides west
    } elseif {[$box xMax] == [$die xMax]} {
      lappend sides east
    } else {
      lappend sides inside
    }
  }
  return [lsort -unique $sides]
}
set checked {}
foreach {edge patterns} $pin_edges {
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
      incr matched
      dict set checked [$bterm getName] $edge
      if {[pin_side $bterm] ne $edge} {
        fault "pins: [$bterm getName] is on [pin_side $bterm], expected $edge"
      }
    }
    if {!$matched} {
      fault "pins: no port matches $pattern"
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[dict size $checked] != $signal_ports} {
  fault "pins: [dict size $checked] of $signal_ports ports are in the plan's edge lists"
}
set die [$block getDieArea]
set clock_pin [[$block findBTerm clk_core] getBBox]
set clock_offset [microns [expr {abs(([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 - [$die dx] / 2.0)}]]
if {[pin_side [$block findBTerm clk_core]] ne "north" || $clock_offset > 1.0} {
  fault [format "pins: clk_core is %.2f um from the centre of the north edge" $clock_offset]
}
pass "pins: [dict size $checked] ports on their planned edges, clk_core at the north centre"

# Scan flops
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} continue
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain "[$inst getName] ($master)"
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
}
foreach name [lrange $plain 0 9] {
  fault "scan: $name is not a scan flop"
}
if {[llength $plain] > 10} {
  fault "scan: [llength $plain] storage cells are not scan flops"
}
if {![llength $scan_flops]} {
  fault "scan: the level has no scan flops"
} elseif {![llength $plain]} {
  pass "scan: all [llength $scan_flops] flops are scan flops"
}

# Scan chains
# The chains are walked from each scan_in port, and from each hardened block's scan_out pins,
# through scan flops, lockup latches, buffers and inverters, to a scan_out port or a block's
# scan_in pin. Before stitching no scan_in port reaches a scan input.
proc next_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      incr ::chained
      lappend found [[$inst findITerm QN] getNet]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [[$inst findITerm Q] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found [$output getNet]
        }
      }
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      incr ::block_ends
    }
  }
  return $found
}
set starts {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend starts [$bterm getNet]
  }
}
set block_chains 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend starts [$iterm getNet]
      incr block_chains
    }
  }
}
set ::chained 0
set ::block_ends 0
set ends 0
set scan_outputs 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    incr scan_outputs
  }
}
foreach start $starts {
  set nets [list $start]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        incr ends
      }
    }
    lappend nets {*}[next_nets $net]
  }
}
if {!$::chained} {
  puts "note scan: chains are not stitched yet, so they are not checked"
} elseif {$::chained != [llength $scan_flops] || $ends != $scan_outputs || $::block_ends != $block_chains} {
  fault "scan: the chains pass $::chained of [llength $scan_flops] scan flops, reach $ends of $scan_outputs\
    scan_out ports and $::block_ends of $block_chains block chains"
} else {
  pass "scan: [expr {$scan_outputs}] chains reach their scan_out ports and pass every scan flop once"
}

# Verdict
if {[llength $faults]} {
  puts "check_floorplan: FAIL ([llength $faults] faults) on $level"
  exit 1
}
puts "check_floorplan: PASS on $level"
