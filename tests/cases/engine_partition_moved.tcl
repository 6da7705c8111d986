# Engine with its east partition moved

# Write a copy of the engine in which u_channel3 stands 4.032 um further east, which widens
# its channel to u_channel2 to 14.112 um.
read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
set inst [$block findInst u_channel3]
set shift [expr {round(4.032 * [$block getDbUnitsPerMicron])}]
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $shift}] $y
$inst setPlacementStatus $status
puts "Moved u_channel3 to [expr {double($x + $shift) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(CHECK_ODB)
