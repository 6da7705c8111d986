# Floorplan geometry helpers

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_edges {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# Return the instances of a master whose names match a pattern, in name order
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "no $master instance matches $pattern"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Place a macro with its lower left corner snapped down onto the site and row grid
proc place_macro_at {inst x y orient} {
  lassign [core_edges] core_left core_bottom
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]

  # Lower the macro by whole rows until its pins sit on their layer's tracks
  # The SRAMs' pins are 24 nm squares, and the router found no way into pins that sat between two
  # M4 tracks (DRT-0255).
  for {set step 0} {![pins_on_tracks $inst] && $step < 16} {incr step} {
    set y [expr {$y - $row_height}]
    $inst setLocation [dbu $x] [dbu $y]
  }
  if {![pins_on_tracks $inst]} {
    error "no row puts the pins of [$inst getName] on their tracks"
  }
  $inst setPlacementStatus FIRM
  puts [format "Placed %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Tell whether every signal pin of a placed macro is centred on a track of its layer
proc pins_on_tracks {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {($centre - $origin) % $step != 0} {
      return 0
    }
  }
  return 1
}

# Return the edge (west, east, south, north) that holds a placed macro's signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set distances [list \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sums $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

# Return a macro's box grown by a halo, with a wider channel in front of its pin edge
proc keep_out_box {inst halo channel} {
  set box [$inst getBBox]
  set left [expr {[microns [$box xMin]] - $halo}]
  set bottom [expr {[microns [$box yMin]] - $halo}]
  set right [expr {[microns [$box xMax]] + $halo}]
  set top [expr {[microns [$box yMax]] + $halo}]
  switch [pin_edge $inst] {
    west {set left [expr {[microns [$box xMin]] - $channel}]}
    east {set right [expr {[microns [$box xMax]] + $channel}]}
    south {set bottom [expr {[microns [$box yMin]] - $channel}]}
    north {set top [expr {[microns [$box yMax]] + $channel}]}
  }
  return [list $left $bottom $right $top]
}

# List every macro whose keep-out leaves the core or meets another's.
# A pin channel may reach the core edge, never another macro's halo or pin channel.
proc macro_fit_faults {macros halo channel} {
  set faults {}
  lassign [core_edges] core_left core_bottom core_right core_top
  set epsilon 0.0005
  foreach inst $macros {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set bottom [microns [$box yMin]]
    set right [microns [$box xMax]]
    set top [microns [$box yMax]]
    if {$left < $core_left - $epsilon || $bottom < $core_bottom - $epsilon
        || $right > $core_right + $epsilon || $top > $core_top + $epsilon} {
      lappend faults "[$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
  }
  foreach first $macros {
    lassign [keep_out_box $first 0 $channel] left bottom right top
    foreach second $macros {
      if {$first eq $second} continue
      lassign [keep_out_box $second $halo $channel] other_left other_bottom other_right other_top
      set overlap_x [expr {min($right, $other_right) - max($left, $other_left)}]
      set overlap_y [expr {min($top, $other_top) - max($bottom, $other_bottom)}]
      if {$overlap_x > $epsilon && $overlap_y > $epsilon} {
        lappend faults "[$first getName] and its pin channel meet the halo of [$second getName]"
      }
    }
  }
  return $faults
}

# Spread a group of ports along part of one die edge, on the layer's tracks
proc place_pin_group {ports edge start end layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$edge in {north south}} {
    set offset [microns [lindex [$grid getGridX] 0]]
    set pitch [microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
  } else {
    set offset [microns [lindex [$grid getGridY] 0]]
    set pitch [microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
  }
  set count [llength $ports]
  set step [expr {($end - $start) / double(max($count, 1))}]
  if {$step < 2 * $pitch} {
    error "$count pins do not fit between $start and $end on the $edge edge"
  }
  set index 0
  foreach port $ports {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north {set location [list $along [microns [$die yMax]]]}
      south {set location [list $along [microns [$die yMin]]]}
      west {set location [list [microns [$die xMin]] $along]}
      east {set location [list [microns [$die xMax]] $along]}
    }
    if {$edge in {north south}} {
      set size {0.024 0.36}
    } else {
      set size {0.36 0.024}
    }
    place_pin -pin_name [get_name $port] -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "Placed $count pins on the $edge edge from $start to $end on $layer"
}

# Return ports by pattern in bus order, each once
proc ports_of {patterns} {
  set found {}
  set seen {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
      error "no port matches $pattern"
    }
    set group {}
    foreach port $ports {
      set name [get_name $port]
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend group [list $name $port]
      }
    }
    lappend found {*}[lmap pair [lsort -dictionary -index 0 $group] {lindex $pair 1}]
  }
  return $found
}

# Spread interface groups side by side along an edge, each taking room in proportion to its pins
proc place_pin_groups {edge start end layer groups} {
  set total 0
  foreach patterns $groups {
    incr total [llength [ports_of $patterns]]
  }
  set position $start
  foreach patterns $groups {
    set ports [ports_of $patterns]
    set width [expr {($end - $start) * [llength $ports] / double($total)}]
    place_pin_group $ports $edge $position [expr {$position + $width}] $layer
    set position [expr {$position + $width}]
  }
}
