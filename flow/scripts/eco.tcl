# Timing repair on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner.tcl]

set step $::env(ECO_STEP)
if {$step ni {setup hold route}} {
  error "ECO_STEP is $step, not setup, hold or route"
}
set reports $build_dir/reports

# Sign-off holds register clock pins to 60 ps at TT. Their slew at WC runs 8 to 21% above TT, so
# holding WC to the same figure keeps TT clear by that much.
set clock_slew_limit 60

# Extract the routed wires and annotate the timer
# The timer picks up nothing from extract_parasitics in this session, so the parasitics go through a
# SPEF file, as in sign-off. Every net is estimated from placement first, because the estimator
# crashes on a single net until it has run once. Nets that the repair edits are estimated from
# placement from then on.
proc extract_routed {name} {
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::build_dir/$name.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  est::set_parasitics_src placement
  report_parasitic_annotation
}

# Record each cell's master and place, and each net's pins
proc layout_state {} {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# List the nets that are new, have other pins, or reach a new, moved or resized cell
proc changed_nets {before} {
  lassign $before cells_before nets_before
  lassign [layout_state] cells nets
  set changed_cells [dict create]
  dict for {name state} $cells {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      dict set changed_cells $name 1
    }
  }
  set changed {}
  dict for {name pins} $nets {
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
      if {$touched} break
      set touched [dict exists $changed_cells [string range $pin 0 [string last / $pin]-1]]
    }
    if {$touched} {
      lappend changed $name
    }
  }
  puts "[llength $changed] nets changed, on [dict size $changed_cells] new or changed cells"
  return $changed
}

# Legalize the new and resized cells around the others
# Every other placed cell is locked, so that the routed wires still reach it.
proc legalize_changed {before stage} {
  set cells [lindex $before 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "Legalizing with [llength $locked] cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set violations [check_placement -verbose -report_file_name $::reports/eco_$stage.placement.rpt]
  if {$violations ne "" && $violations != 0} {
    error "check_placement found $violations violations"
  }
}

# Register clock pins over the clock slew limit, by the net that drives them
# Macro clock pins are left out, as sign-off leaves them out.
proc slow_clock_pins {limit} {
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $limit} {
      dict lappend slow [get_nets -of_objects $pin] $pin
    }
  }
  return $slow
}

proc report_clock_slew {file limit} {
  set channel [open $file w]
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      puts $channel [format "%6.1f %s" $slew [get_full_name $pin]]
      incr count
    }
  }
  close $channel
  puts "$count register clock pins over [format %.0f $limit] ps"
}

proc write_reports {stage} {
  set prefix $::reports/eco_$stage
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
  report_worst_slack -max >> $prefix.setup.rpt
  report_worst_slack -min >> $prefix.hold.rpt
}

# Estimate nets from placement, since their extracted wires are stale or missing
proc estimate_nets {names} {
  set missing 0
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      incr missing
      continue
    }
    est::estimate_parasitic_net $net
  }
  puts "Estimated [expr {[llength $names] - $missing}] nets, $missing not found by the timer"
}

proc write_net_list {file nets} {
  set channel [open $file w]
  puts $channel [join $nets \n]
  close $channel
}

# Split the sinks over the limit onto a buffer placed among them
# Most slow pins sit at the far end of a long leaf wire, where a stronger driver gains little. The
# buffer takes the wire's slow edge at its input and drives the pins over a short net.
proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set index 0
  foreach pins [dict values [slow_clock_pins $limit]] {
    set x 0
    set y 0
    foreach pin $pins {
      set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
      incr x [lindex $location 0]
      incr y [lindex $location 1]
    }
    set master [expr {[llength $pins] > 8 ? "BUFx8_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
    while {[$block findInst eco_clock_buffer_$index] ne "NULL" || [$block findNet eco_clock_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_clock_buffer_$index]
    set net [odb::dbNet_create $block eco_clock_net_$index]
    $net setSigType CLOCK
    set driven [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    puts "Moved [llength $pins] pins of [$driven getName] onto [$buffer getName] ($master)"
  }
}

proc read_net_list {file} {
  set channel [open $file]
  set nets [split [string trim [read $channel]] \n]
  close $channel
  return $nets
}

proc remove_wires {nets} {
  foreach net $nets {
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
}

if {$step eq "setup"} {
  read_db $build_dir/detail_route.odb
  read_corner WC
  read_tree_constraints
  extract_routed eco_setup
  report_slack eco_setup_before
  write_reports setup_before

  # Split the slow clock leaves
  report_clock_slew $reports/eco_setup_before.clock_slew.rpt $clock_slew_limit
  set before [layout_state]
  split_slow_clock_nets $clock_slew_limit

  # Repair slew, capacitance and fanout with margin, then setup and hold
  # Hold at WC keeps less in hand than the fast corner's 10 ps, because only crossings into the
  # divided clocks come near it here.
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
  legalize_changed $before setup

  # Time the changed nets on their legal places
  set changed [changed_nets $before]
  estimate_nets $changed
  report_clock_slew $reports/eco_setup.clock_slew.rpt $clock_slew_limit
  report_slack eco_setup_after
  write_reports setup
  write_net_list $build_dir/eco_setup.nets $changed
  write_stage eco_setup
} elseif {$step eq "hold"} {
  read_db $build_dir/eco_setup.odb
  read_corner BC
  read_tree_constraints

  # Remove the stale wires of the nets that the setup step changed, and estimate those nets
  set block [ord::get_db_block]
  set setup_nets [read_net_list $build_dir/eco_setup.nets]
  remove_wires [lmap name $setup_nets {$block findNet $name}]
  extract_routed eco_hold
  estimate_nets $setup_nets
  report_slack eco_hold_before
  write_reports hold_before

  # Repair hold with the margin of the earlier hold stages
  set before [layout_state]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
  legalize_changed $before hold
  set changed [changed_nets $before]
  estimate_nets $changed
  report_slack eco_hold_after
  write_reports hold
  write_net_list $build_dir/eco_hold.nets $changed
  write_stage eco_hold
} else {
  read_db $build_dir/eco_hold.odb
  read_corner WC
  read_tree_constraints
  set block [ord::get_db_block]

  # Time the changed nets from placement, without their stale wires
  set stale [dict create]
  foreach file {eco_setup.nets eco_hold.nets} {
    foreach name [read_net_list $build_dir/$file] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set stale $name $net
      }
    }
  }
  remove_wires [dict values $stale]
  puts "Removed the wires of [dict size $stale] changed nets"
  extract_routed eco_route
  estimate_nets [dict keys $stale]
  report_slack eco_route_before

  # Route every signal and clock net again
  # With only the changed nets unrouted, detailed_route kept the other wires and reported 2.5
  # million violations in its first pass, then crashed. The block is routed afresh instead, with
  # the settings of the global and detailed route stages.
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      remove_wires [list $net]
    }
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -congestion_report_file $reports/eco.congestion.rpt -allow_congestion -verbose
  detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

  # Stop on unrouted nets and on any violation left
  if {![design_is_routed]} {
    error "detailed route left nets unrouted"
  }
  set channel [open $reports/eco.drc.rpt]
  set markers [string trim [read $channel]]
  close $channel
  if {$markers ne ""} {
    set count [regexp -all -line {^\s*violation type:} $markers]
    error "detailed route ended with violations ($count markers), see $reports/eco.drc.rpt"
  }
  puts "Detailed route clean"

  # Time the routed result
  extract_routed eco_route
  report_slack eco_route_after
  write_reports route
  report_clock_slew $reports/eco_route.clock_slew.rpt $clock_slew_limit
  write_stage eco
}
