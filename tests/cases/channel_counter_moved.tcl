# Channel with a counter bank moved into the copy buffer's pin channel

# Write a copy of the placed channel in which the lowest east counter bank sits 20 um lower
# and 10 um further west, so that it meets the copy buffer and its pin channel.
read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *counter3* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 10000}] [expr {$y - 20000}]
    $inst setPlacementStatus FIRM
    puts "Moved [$inst getName] to [expr {($x - 10000) / 1000.0}] [expr {($y - 20000) / 1000.0}]"
  }
}
write_db $::env(CHECK_ODB)
