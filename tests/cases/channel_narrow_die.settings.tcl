# Channel settings planned on a narrower die

source flow/remap_channel/settings.tcl
set die_width 110.16
