# Placement picture boxes

source [file join [file dirname [info script]] geometry.tcl]

# Write one box a line (kind, left, bottom, right, top in um)
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set file [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $file [format "die %.3f %.3f %.3f %.3f" 0 0 [microns [$die xMax]] [microns [$die yMax]]]
set counts {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    set kind flop
  } elseif {[regexp {^(ICG|CKINV|CKBUF)} $name]} {
    set kind clock
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
  set box [$inst getBBox]
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
close $file
puts "Wrote $::env(PICTURE_BOXES): $counts"
