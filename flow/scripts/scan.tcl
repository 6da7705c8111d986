# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/floorplan.odb
read_libraries

# Pair every plain flop master with its scan twin of the same drive and Vt
# DFFHQN maps to SDFH and DFFLQN to SDFL. Both scan flops have only QN, as the plain ones do.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    if {[regexp {^DFF} $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($master)"
    continue
  }

  # Create the scan flop in place and move the nets over
  # The scan input takes the data net until the chains are stitched, so the function is the same in
  # either mode. The power grid stage connects the supplies.
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SI] connect [[$inst findITerm D] getNet]
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# Report the swap
puts "Scan swap: $swapped flops swapped"
foreach name $kept {
  puts "Scan swap: no scan twin for $name"
}
if {[llength $kept]} {
  error "[llength $kept] flops have no scan twin"
}

write_stage scan
