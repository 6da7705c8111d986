# Channel partition constraints

# The mode file sets sdc_mode to func or shift. The flow sets it to flow, which is func
# with scan_en left free so that shift paths get hold repair, and to view for the timing
# view that the engine reads.
if {![info exists sdc_mode]} {
  error "sdc_mode is not set: read a mode file of constraints/"
}
source /opt/signoff/sdc.tcl

set core_period 833.3
set dfi_period 1666.7
set scan_period 10000.0

# Find the clock mux outputs after the dividers
set dfi_root [get_pins *dfi_mux.u_cell/Y]
set ca_root [get_pins *ca_mux.u_cell/Y]

# clk_core
if {$sdc_mode ne "shift"} {
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  set_clock_uncertainty -setup 25 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]
}

# clk_dfi and clk_ca
# Define the divided clocks on the clock muxes after the divider registers, because a
# clock on a register's own output crashes the tree builder.
if {$sdc_mode ne "shift"} {
  create_generated_clock -name clk_dfi -source [get_ports clk_core] -divide_by 2 $dfi_root
  create_generated_clock -name clk_ca -source [get_ports clk_core] -divide_by 4 $ca_root
  set_clock_uncertainty -setup 50 [get_clocks clk_dfi]
  set_clock_uncertainty -hold 8 [get_clocks clk_dfi]
  set_clock_uncertainty -setup 100 [get_clocks clk_ca]
  set_clock_uncertainty -hold 8 [get_clocks clk_ca]
}

# Forwarded media clocks
# The view leaves them out, because write_timing_model relates a port that carries a clock
# to itself, which the engine's timer cannot use. Its media delays count from the divided
# clocks inside instead.
set media_dfi_clock clk_dfi_out
set media_ca_clock clk_ca_out
if {$sdc_mode eq "view"} {
  set media_dfi_clock clk_dfi
  set media_ca_clock clk_ca
}
if {$sdc_mode in {func flow}} {
  create_generated_clock -name clk_dfi_out -source $dfi_root -master_clock clk_dfi \
    -divide_by 1 [get_ports media_dfi_clk]
  create_generated_clock -name clk_ca_out -source $ca_root -master_clock clk_ca \
    -divide_by 1 [get_ports media_ca_clk]
  set_clock_uncertainty -setup 50 [get_clocks clk_dfi_out]
  set_clock_uncertainty -hold 8 [get_clocks clk_dfi_out]
  set_clock_uncertainty -setup 100 [get_clocks clk_ca_out]
  set_clock_uncertainty -hold 8 [get_clocks clk_ca_out]
}

# scan_clk
# The engine feeds scan_clk into clk_core in shift mode.
if {$sdc_mode eq "shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports clk_core]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty views are typical only.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test mode
# Hold test_mode low so that the clock muxes pass the divided clocks.
# In shift mode both are high and the muxes pass clk_core.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# Hold scan_en to the mode's value, so that each mode times only its own data path.
# The flow leaves it free.
if {$sdc_mode in {func view}} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load
# The view gets no driving cell, because write_timing_model would count its delay into every arc.
if {$sdc_mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the register nearest the mean clock arrival
# The flow names the register that its own parasitics put there, because the SDC is read before
# them. It first reads the clocks alone, with sdc_clocks_only set, to make those parasitics.
proc port_reference {clock} {
  if {[info exists ::port_reference_pin]} {
    return [list -clock $clock -reference_pin [get_pins $::port_reference_pin]]
  }
  return [at_mean_arrival $clock]
}
if {[info exists ::sdc_clocks_only] && $::sdc_clocks_only} {
  return
}

# North ports, func
# Every north port is registered on both sides of the boundary. The engine keeps the
# same 65% outside the partition as at its host port (540 ps), for its long wires
# to the partition pins, and the partition keeps the rest for its port buffer and
# the wire to the register at the pin.
set north_inputs [get_ports {req_valid req_op* req_region* req_offset* req_slot*
  wr_valid wr_data* rd_ready cfg_region_shift* cfg_swap_threshold* cfg_swap_enable}]
set north_outputs [get_ports {req_credit rd_valid rd_slot* rd_beat rd_data* cfg_locked}]
if {$sdc_mode ne "shift"} {
  set outside [port_reference clk_core]
  set_input_delay {*}$outside -max 540 $north_inputs
  set_input_delay {*}$outside -min 0 $north_inputs
  set_output_delay {*}$outside -max 540 $north_outputs
  set_output_delay {*}$outside -min 0 $north_outputs
}

# Media data on the forwarded clk_dfi
if {$sdc_mode ne "shift"} {
  set media_data_inputs [get_ports media_rdata*]
  set media_data_outputs [get_ports media_wdata*]
  set_input_delay -clock $media_dfi_clock -max 750 $media_data_inputs
  set_input_delay -clock $media_dfi_clock -min 0 $media_data_inputs
  set_output_delay -clock $media_dfi_clock -max 750 $media_data_outputs
  set_output_delay -clock $media_dfi_clock -min 0 $media_data_outputs
}

# Forwarded clock ports
# State that the shared edges of the two forwarded clocks leave within 100 ps of each other.
# OpenSTA times no data path into a port on which a generated clock is defined, so these delays
# only keep check_setup clean. The own check 'make forwarded-clocks' measures the alignment.
if {$sdc_mode in {func flow}} {
  set forward_skew 100
  set_output_delay -clock clk_dfi_out -max [expr {$dfi_period - $forward_skew}] [get_ports media_ca_clk]
  set_output_delay -clock clk_dfi_out -min $forward_skew [get_ports media_ca_clk]
  set_output_delay -clock clk_ca_out -max [expr {$dfi_period - $forward_skew}] [get_ports media_dfi_clk]
  set_output_delay -clock clk_ca_out -min $forward_skew [get_ports media_dfi_clk]
}

# Media command on the forwarded clk_ca
if {$sdc_mode ne "shift"} {
  set media_command [get_ports media_cmd*]
  set_output_delay -clock $media_ca_clock -max 1330 $media_command
  set_output_delay -clock $media_ca_clock -min 0 $media_command
}

# Reset and scan ports, func
if {$sdc_mode ne "shift"} {
  set half [expr {$core_period / 2}]
  set_input_delay {*}$outside -max $half [get_ports {rst_n scan_in*}]
  set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in*}]
  set_output_delay {*}$outside -max $half [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}

# Give scan_en the reset's budget while the flow leaves it free
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$outside -max $half [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Bound the scan_en tree by half the scan_clk period in the flow, as shift mode bounds every
# data port. scan_en changes only between shift and capture, and both sign-off modes hold it
# constant, so a clk_core cycle would overconstrain its tree of thousands of loads.
if {$sdc_mode eq "flow"} {
  set_max_delay [expr {$scan_period / 2}] -from [get_ports scan_en]
}

# Every data port, shift
# In shift mode only the chains switch, so every port gets half the scan_clk period. The
# forwarded clock ports carry scan_clk then, and their delays only keep check_setup clean.
# The media inputs are left to the mode file, which counts them from the forwarded clk_dfi.
if {$sdc_mode eq "shift"} {
  set shift_inputs [get_ports {rst_n test_mode scan_en scan_in* req_valid req_op* req_region* req_offset*
    req_slot* wr_valid wr_data* rd_ready cfg_region_shift* cfg_swap_threshold* cfg_swap_enable}]
  set shift_outputs [all_outputs]
  set half [expr {$scan_period / 2}]
  set outside [port_reference scan_clk]
  set_input_delay {*}$outside -max $half $shift_inputs
  set_input_delay {*}$outside -min 0 $shift_inputs
  set_output_delay {*}$outside -max $half $shift_outputs
  set_output_delay {*}$outside -min 0 $shift_outputs
}
