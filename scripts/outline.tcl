# Outline and utilization check

# openroad passes no arguments to a script, so the inputs come from the environment:
# CHECK_LEVEL and CHECK_ODB, and optionally CHECK_SETTINGS and CHECK_BUILD_DIR. The engine's
# settings size its die from the channel's abstract under the build folder.
set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set settings_file flow/$level/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file $::env(CHECK_SETTINGS)
}
set build_dir build/$level
if {[info exists ::env(CHECK_BUILD_DIR)]} {
  set build_dir $::env(CHECK_BUILD_DIR)
}
set faults 0

proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

proc pass {text} {
  puts "pass $text"
}

# Read the targets and the database
puts "Reading targets from $settings_file"
source $settings_file
source flow/scripts/geometry.tcl
foreach name {die_width die_height core_margin target_utilization} {
  if {![info exists $name]} {
    error "$settings_file sets no $name"
  }
}
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$odb_file holds [$block getName], not $level"
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_size [list [microns [$die dx]] [microns [$die dy]]]
set core_size [list [microns [$core dx]] [microns [$core dy]]]
set core_target [list [expr {$die_width - 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]]
puts [format "die    %9.3f x %8.3f um, target %9.3f x %8.3f um" {*}$die_size $die_width $die_height]
puts [format "core   %9.3f x %8.3f um, target %9.3f x %8.3f um" {*}$core_size {*}$core_target]
foreach actual $die_size planned [list $die_width $die_height] axis {width height} {
  if {abs($actual - $planned) > 0.001} {
    fault [format "outline: die %s is %.3f um, the plan has %.3f um" $axis $actual $planned]
  }
}

# Allow the core to fall short of the plan by less than a site and a row, because its rows
# hold whole sites.
set site [[lindex [$block getRows] 0] getSite]
set core_slack [list [microns [$site getWidth]] [microns [$site getHeight]]]
foreach actual $core_size planned $core_target slack $core_slack axis {width height} {
  if {$actual > $planned + 0.001 || $actual < $planned - $slack + 0.001} {
    fault [format "outline: core %s is %.3f um, the plan has %.3f um" $axis $actual $planned]
  }
}
set core_margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]]]
foreach margin $core_margins {
  if {abs($margin - $core_margin) > 0.001} {
    fault [format "outline: the core stands %.3f um from the die edge, the plan has %.3f um" $margin $core_margin]
  }
}
if {!$faults} {
  pass "outline: die and core as planned"
}

# Cell, tap, macro and partition areas
# Fill and decap are left out, as the flow's utilization leaves them out.
set kinds {cells taps macros partitions}
set areas {cells 0.0 taps 0.0 macros 0.0 partitions 0.0}
set counts {cells 0 taps 0 macros 0 partitions 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} continue
  if {$name eq "remap_channel"} {
    set kind partitions
  } elseif {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr counts $kind
}
foreach kind $kinds {
  if {[dict get $counts $kind]} {
    puts [format "%-10s %7d %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
}
if {![dict get $counts cells]} {
  fault "area: $odb_file has no standard cells"
}

# Utilization
set core_area [expr {[lindex $core_size 0] * [lindex $core_size 1]}]
set utilization [expr {100.0 * [tcl::mathop::+ {*}[dict values $areas]] / $core_area}]
if {$target_utilization eq ""} {
  puts [format "utilization %.1f%% of %.0f um2, no target at this level" $utilization $core_area]
} elseif {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fault [format "utilization: %.1f%% of %.0f um2 is more than %.1f points from the %.1f%% target" \
    $utilization $core_area $utilization_tolerance $target_utilization]
} else {
  pass [format "utilization: %.1f%% of %.0f um2, within %.1f points of %.1f%%" \
    $utilization $core_area $utilization_tolerance $target_utilization]
}

# Partition row
if {[info exists max_channel_gap]} {
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "remap_channel"} {
      lappend row [list [microns [[$inst getBBox] xMin]] $inst]
    }
  }
  if {[llength $row] != 4} {
    fault "partitions: [llength $row] found, the plan has 4"
  }
  set row [lsort -real -index 0 $row]
  foreach pair $row {
    set box [[lindex $pair 1] getBBox]
    puts [format "partition %-10s at %8.3f %7.3f um, %7.3f x %7.3f um" [[lindex $pair 1] getName] \
      [microns [expr {[$box xMin] - [$die xMin]}]] [microns [expr {[$box yMin] - [$die yMin]}]] \
      [microns [$box getDX]] [microns [$box getDY]]]
  }
  set widest 0.0
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}] 1]
    set east [lindex $row $index 1]
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
    puts [format "channel %s to %s: %.3f um, planned %.3f um" [$west getName] [$east getName] $gap $channel_gap]
    if {$gap > $max_channel_gap + 0.0005 || $gap <= 0} {
      fault [format "partitions: channel of %.3f um between %s and %s, allowed 0 to %.2f um" \
        $gap [$west getName] [$east getName] $max_channel_gap]
    }
  }
  if {[llength $row] > 1 && $widest <= $max_channel_gap + 0.0005} {
    pass [format "partitions: widest channel %.3f um, at most %.2f um" $widest $max_channel_gap]
  }
}

# Verdict
if {$faults} {
  puts "outline: FAIL ($faults faults) on $level"
  exit 1
}
puts "outline: PASS on $level"
