# Channel macro and pin plan

lassign [core_edges] core_left core_bottom core_right core_top
set tables [find_macros fakeram_256x64 *table*]
set counters [find_macros fakeram_256x64 *counter*]
set copy_buffer [find_macros fakeram7_64x256 *copy*]
if {[llength $tables] != 2 || [llength $counters] != 4 || [llength $copy_buffer] != 1} {
  error "expected 2 tables, 4 counter banks and 1 copy buffer"
}
lassign [macro_size [lindex $tables 0]] bank_width bank_height
lassign [macro_size $copy_buffer] copy_width copy_height

# Stack the tables and two counter banks down the west column, pins east
# The pitch leaves a halo on both sides of each gap, so no row survives between two banks. It is
# a whole number of rows and of M4 tracks (2.16 um), so every bank's pins sit on tracks.
set bank_grid 2.16
set bank_pitch [expr {ceil(($bank_height + 2 * $macro_halo) / $bank_grid) * $bank_grid}]
set column_top [expr {$core_top - $bank_height}]
set west_column [concat $tables [lrange $counters 0 1]]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$column_top - $index * $bank_pitch}]
  place_macro_at [lindex $west_column $index] $core_left $y MY
}

# Face the other two counter banks to them from the east column, pins west
set east_left [expr {$core_right - $bank_width}]
for {set index 2} {$index < 4} {incr index} {
  set y [expr {$column_top - $index * $bank_pitch}]
  place_macro_at [lindex $counters $index] $east_left $y R0
}

# Put the copy buffer above the media registers, pins west toward the queue
# It stands as far east as the east banks' pin channel and its own halo allow, which widens the
# channel on its own pin side.
set copy_left [expr {$east_left - $pin_channel - $macro_halo - $copy_width}]
place_macro_at $copy_buffer $copy_left [expr {$core_bottom + $media_strip}] R0

# Check macro fit before pins
set macros [concat $west_column [lrange $counters 2 3] $copy_buffer]
set faults [macro_fit_faults $macros $macro_halo $pin_channel]
foreach fault $faults {
  puts "Macro fit: $fault"
}
if {[llength $faults]} {
  error "macros do not fit with their halos and pin channels"
}
puts "Macro fit: [llength $macros] macros clear with halos and pin channels"

# Place the clock pin at the centre of the north edge
set centre [expr {$die_width / 2}]
place_pin_group [ports_of clk_core] north [expr {$centre - 0.3}] [expr {$centre + 0.3}] $vertical_pin_layer

# Requests and write data north-west, over the tables
place_pin_groups north 1.5 [expr {$centre - 0.6}] $vertical_pin_layer {
  {req_valid req_op* req_region* req_offset* req_slot* req_credit}
  {wr_valid wr_data*}
}

# Read return, configuration, reset and test north-east
place_pin_groups north [expr {$centre + 0.6}] [expr {$die_width - 1.5}] $vertical_pin_layer {
  {rd_valid rd_ready rd_slot* rd_beat rd_data*}
  {cfg_region_shift* cfg_swap_threshold* cfg_swap_enable cfg_locked}
  {rst_n test_mode scan_en scan_in* scan_out*}
}

# Media channel south, write data west and read data east of the clocks and command
place_pin_groups south 1.5 [expr {$die_width - 1.5}] $vertical_pin_layer {
  {media_wdata_valid media_wdata*}
  {media_dfi_clk media_ca_clk media_cmd_valid media_cmd*}
  {media_rdata_valid media_rdata*}
}
