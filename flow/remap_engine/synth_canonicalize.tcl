# Channel instance parameters

# Drop every parameter from the channel's black-box instances. The slang frontend copies
# the channel's localparams onto them, and OpenROAD's netlist reader takes no parameters.
set dump [tee -q -s result.string dump t:remap_channel]
set names {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:remap_channel
}
