# Engine macro and pin plan

lassign [core_edges] core_left core_bottom core_right core_top
set centre [expr {$die_width / 2}]
set block [ord::get_db_block]

# Place the channels in a row along the south edge, in channel order from west to east
# Their origins stay on multiples of 48 nm, so their M5 pins fall on this level's tracks.
set channels [find_macros remap_channel *channel*]
if {[llength $channels] != 4} {
  error "expected 4 channel partitions, found [llength $channels]"
}
set index 0
foreach channel $channels {
  set x [expr {$south_margin + $index * ($channel_width + $channel_gap)}]
  if {abs($x / 0.048 - round($x / 0.048)) > 1e-6} {
    error "channel $index origin $x is off the 48 nm track pitch"
  }
  $channel setOrient R0
  $channel setLocation [dbu $x] [dbu $south_margin]
  $channel setPlacementStatus FIRM
  puts [format "Placed %s (remap_channel) at %.3f %.3f R0" [$channel getName] $x $south_margin]
  incr index
}

# Put the staging pair west of the centre, pins east
# Decode and dispatch take the gap at the centre. The pair stands below a band of port registers.
set staging [find_macros fakeram7_64x256 *staging*]
set return [find_macros fakeram7_64x256 *return*]
if {[llength $staging] != 2 || [llength $return] != 2} {
  error "expected 2 staging and 2 return buffers"
}
lassign [macro_size [lindex $staging 0]] sram_width sram_height
set sram_y [expr {$core_top - $register_band - $sram_height}]
set sram_step [expr {$sram_width + $macro_halo + $pin_channel}]
set staging_right [expr {$centre - $dispatch_width / 2 - $pin_channel}]
place_macro_at [lindex $staging 1] [expr {$staging_right - $sram_width}] $sram_y MY
place_macro_at [lindex $staging 0] [expr {$staging_right - $sram_width - $sram_step}] $sram_y MY

# Put the return pair east of the centre, pins west
set return_left [expr {$centre + $dispatch_width / 2 + $pin_channel}]
place_macro_at [lindex $return 0] $return_left $sram_y R0
place_macro_at [lindex $return 1] [expr {$return_left + $sram_step}] $sram_y R0

# Check macro fit before pins
set faults [macro_fit_faults [concat $staging $return] $macro_halo $pin_channel]
set faults [concat $faults [macro_fit_faults $channels $macro_halo 0]]
foreach fault $faults {
  puts "Macro fit: $fault"
}
if {[llength $faults]} {
  error "macros do not fit with their halos and pin channels"
}
puts "Macro fit: 4 channels and 4 SRAMs clear with halos and pin channels"

# Place the clock pin at the centre of the north edge
place_pin_group [ports_of clk_core] north [expr {$centre - 0.3}] [expr {$centre + 0.3}] $vertical_pin_layer

# Host write data over the staging pair, requests east of the clock, read data over the return pair
set staging_left [microns [[[lindex $staging 0] getBBox] xMin]]
set return_right [microns [[[lindex $return 1] getBBox] xMax]]
place_pin_groups north $staging_left [expr {$centre - 0.6}] $vertical_pin_layer {
  {host_wdata_valid host_wdata_ready host_wdata[*]}
}
place_pin_groups north [expr {$centre + 0.6}] [expr {$return_left - 0.6}] $vertical_pin_layer {
  {host_req_valid host_req_ready host_req[*] host_req_tag*}
}
place_pin_groups north $return_left $return_right $vertical_pin_layer {
  {host_rdata_valid host_rdata_ready host_rdata[*] host_rdata_tag* host_rdata_last}
}

# Media channel N south, under its partition, in the partition's own pin order
set index 0
foreach channel $channels {
  set left [microns [[$channel getBBox] xMin]]
  place_pin_groups south [expr {$left + 1.5}] [expr {$left + $channel_width - 1.5}] $vertical_pin_layer [list \
    [list m${index}_wdata_valid m${index}_wdata*] \
    [list m${index}_dfi_clk m${index}_ca_clk m${index}_cmd_valid m${index}_cmd*] \
    [list m${index}_rdata_valid m${index}_rdata*]]
  incr index
}

# Reset and test west, beside the north strip
set strip_bottom [expr {$south_margin + $channel_height + 2}]
place_pin_groups west $strip_bottom [expr {$die_height - 2}] $horizontal_pin_layer {
  {rst_n test_mode scan_en scan_clk}
  {scan_in*}
  {scan_out*}
}
