# Channel with one scan chain cut

# Write a copy of the stitched channel in which one flop's scan input is left open, so that the
# chain past it no longer reaches its scan_out port.
read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "Opened the scan input of [$inst getName]"
    break
  }
}
write_db $::env(CHECK_ODB)
