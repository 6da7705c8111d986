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

# Find the partition scan input among a net's loads, through repeaters
proc partition_input_after {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Read the stitched chains
set report_file $build_dir/reports/scan_chains.rpt
set listing_file $build_dir/reports/scan_chains.txt
set report_lines [split [string trimright [read [set channel [open $report_file]]]] "\n"]
close $channel
foreach line $report_lines {
  if {[regexp {^scan_in\[} $line]} {
    error "$report_file lists chain heads already, stitch the chains again first"
  }
}

# Pair each head flop with its scan port and partition pin
# The heads are registers of the RTL. Each takes one scan port on its data and scan inputs alike
# and drives exactly one partition scan input.
set heads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set matched 0
  foreach pattern $scan_chain_heads {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} continue
  if {![string match SDF* [[$inst getMaster] getName]]} {
    error "chain head $name is a [[$inst getMaster] getName], not a scan flop"
  }
  set data_port [port_before [[$inst findITerm D] getNet]]
  set scan_port [port_before [[$inst findITerm SI] getNet]]
  if {$data_port eq "" || $data_port ne $scan_port || ![regexp {^scan_in\[\d+\]$} $data_port]} {
    error "chain head $name takes '$data_port' on D and '$scan_port' on SI, not one scan_in port"
  }
  set loads [partition_input_after [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} {
    error "chain head $name drives [llength $loads] partition scan inputs, not one"
  }
  lappend heads [list $inst $data_port [lindex $loads 0]]
}
set block_inputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]]} {
        incr block_inputs
      }
    }
  }
}
if {[llength $heads] != $block_inputs} {
  error "found [llength $heads] chain heads for $block_inputs partition scan inputs"
}
puts "Scan heads: [llength $heads] heads for $block_inputs partition chains"

# Move each head beside its port
# The port buffer, if any, is moved next to the head. Detailed placement legalizes both.
set head_rows {}
set head_listing {}
foreach head [lsort -dictionary -index 1 $heads] {
  lassign $head inst port iterm
  set port_box [[$block findBTerm $port] getBBox]
  set x [expr {[$port_box xMax] + 2000}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach load [[[$block findBTerm $port] getNet] getITerms] {
    set buffer [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
      $buffer setLocation [expr {$x - 1000}] $y
      $buffer setPlacementStatus PLACED
    }
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lappend head_rows [format "%-12s %6s flops %2s lockups  head %s for %s" $port 1 0 [$inst getName] $pin]
  lappend head_listing "$port [$inst getName]"
}

# Add the heads to the chain report
set report [open $report_file w]
foreach line [concat $report_lines $head_rows] {
  puts $line
  puts $report $line
}
close $report
set listing [open $listing_file a]
foreach line $head_listing {
  puts $listing $line
}
close $listing

# Repair the heads' moved loads
read_constraints
set_parasitics_model
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design

report_stage scan_heads
write_stage scan_stitch
