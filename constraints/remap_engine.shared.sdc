# Engine top constraints

# The mode file sets sdc_mode to func or shift. The flow sets it to flow,
# which is func with scan_en left free so that shift paths get hold repair.
if {![info exists sdc_mode]} {
  error "sdc_mode is not set: read a mode file of constraints/"
}
source /opt/signoff/sdc.tcl

set core_period 833.3
set dfi_period 1666.7
set scan_period 10000.0
set channels {0 1 2 3}

# clk_core
if {$sdc_mode ne "shift"} {
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  set_clock_uncertainty -setup 25 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]
}

# Forwarded media clocks
# Each channel divides clk_core and forwards both clocks on its media ports. The
# channel's timing view carries the path from its clk_core pin to those ports.
if {$sdc_mode ne "shift"} {
  foreach channel $channels {
    create_generated_clock -name clk_dfi_$channel -source [get_ports clk_core] -divide_by 2 \
      [get_ports m${channel}_dfi_clk]
    create_generated_clock -name clk_ca_$channel -source [get_ports clk_core] -divide_by 4 \
      [get_ports m${channel}_ca_clk]
    set_clock_uncertainty -setup 50 [get_clocks clk_dfi_$channel]
    set_clock_uncertainty -hold 8 [get_clocks clk_dfi_$channel]
    set_clock_uncertainty -setup 100 [get_clocks clk_ca_$channel]
    set_clock_uncertainty -hold 8 [get_clocks clk_ca_$channel]
  }
}

# scan_clk
if {$sdc_mode eq "shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty views are typical only.
set sram_cells [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test mode
# Hold test_mode low so that the test clock mux passes clk_core and the channels' muxes
# pass their divided clocks. In shift mode both are high and scan_clk clocks everything.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# Hold scan_en to the mode's value, so that each mode times only its own data path.
# The flow leaves it free.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Hold every pin to the library's 320 ps slew limit. The channel's view gives its pins no limit,
# and the wires to the channels' north pins are the longest of the top.
set_max_transition 320 [current_design]

# Port budgets count from the mean clock arrival at the top's own registers
# Flat, the partitions' registers would join that mean and move it about 100 ps later, so the
# flat check names the register that the top's own sign-off run chose at the same corner. The
# flow names the register that its own parasitics put nearest the mean, because the SDC is read
# before them. It first reads the clocks alone, with sdc_clocks_only set, to make those parasitics.
proc port_reference {clock} {
  if {[info exists ::port_reference_pin]} {
    return [list -clock $clock -reference_pin [get_pins $::port_reference_pin]]
  }
  return [at_mean_arrival $clock]
}
if {[info exists ::sdc_clocks_only] && $::sdc_clocks_only} {
  return
}

# Host port
# The neighbour's DDR5 receive and ECC take 65% of the period on each side.
set host_inputs [get_ports {host_req_valid host_req[*] host_req_tag* host_wdata_valid host_wdata[*]
  host_rdata_ready}]
set host_outputs [get_ports {host_req_ready host_wdata_ready host_rdata_valid host_rdata[*] host_rdata_tag*
  host_rdata_last}]
if {$sdc_mode ne "shift"} {
  set outside [port_reference clk_core]
  set_input_delay {*}$outside -max 540 $host_inputs
  set_input_delay {*}$outside -min 0 $host_inputs
  set_output_delay {*}$outside -max 540 $host_outputs
  set_output_delay {*}$outside -min 0 $host_outputs
}

# Media channels
# Data counts from the forwarded clock's pin, clk_dfi for data and clk_ca for commands.
if {$sdc_mode ne "shift"} {
  foreach channel $channels {
    set data_inputs [get_ports m${channel}_rdata*]
    set data_outputs [get_ports m${channel}_wdata*]
    set command [get_ports m${channel}_cmd*]
    set_input_delay -clock clk_dfi_$channel -max 750 $data_inputs
    set_input_delay -clock clk_dfi_$channel -min 0 $data_inputs
    set_output_delay -clock clk_dfi_$channel -max 750 $data_outputs
    set_output_delay -clock clk_dfi_$channel -min 0 $data_outputs
    set_output_delay -clock clk_ca_$channel -max 1330 $command
    set_output_delay -clock clk_ca_$channel -min 0 $command
  }
}

# Forwarded clock ports
# State that the shared edges of each channel's two forwarded clocks leave within 100 ps of each
# other. OpenSTA times no data path into a port on which a generated clock is defined, so these
# delays only keep check_setup clean. The own check 'make forwarded-clocks' measures the alignment.
if {$sdc_mode ne "shift"} {
  set forward_skew 100
  foreach channel $channels {
    set_output_delay -clock clk_dfi_$channel -max [expr {$dfi_period - $forward_skew}] [get_ports m${channel}_ca_clk]
    set_output_delay -clock clk_dfi_$channel -min $forward_skew [get_ports m${channel}_ca_clk]
    set_output_delay -clock clk_ca_$channel -max [expr {$dfi_period - $forward_skew}] [get_ports m${channel}_dfi_clk]
    set_output_delay -clock clk_ca_$channel -min $forward_skew [get_ports m${channel}_dfi_clk]
  }
}

# Media paths through the top
# The channel's timing view cannot carry its forwarded clocks, so its media ports have no arcs
# there. Bound the top's own part of each media output, the port buffer and its wires, to 150 ps.
# The timer still takes the port's output delay and the clock's uncertainty off the bound, so
# both are added back. The channel's own sign-off holds the port budgets at its pins, and the
# view has no check at the media inputs. In shift the forwarded clock ports carry scan_clk and
# are data ports like the rest, so every media output gets half the scan_clk period.
set buffer_budget 150
foreach channel $channels {
  if {$sdc_mode eq "shift"} {
    set media_outputs [list \
      [get_ports "m${channel}_wdata* m${channel}_cmd* m${channel}_dfi_clk m${channel}_ca_clk"] \
      [expr {$scan_period / 2 + 300}]]
  } else {
    set media_outputs [list \
      [get_ports "m${channel}_wdata*"] [expr {750 + 50}] \
      [get_ports m${channel}_cmd*] [expr {1330 + 100}] \
      [get_ports m${channel}_ca_clk] [expr {$dfi_period - $forward_skew + 50}] \
      [get_ports m${channel}_dfi_clk] [expr {$dfi_period - $forward_skew + 100}]]
  }
  set channel_outputs [get_pins -filter "direction == output" u_channel$channel/media_*]
  foreach {ports external} $media_outputs {
    set_max_delay [expr {$external + $buffer_budget}] -from $channel_outputs -to $ports
  }
}

# Reset and test ports, func
# scan_clk is a plain input here, which the test clock mux holds off, and it gets the same budget.
if {$sdc_mode ne "shift"} {
  set half [expr {$core_period / 2}]
  set_input_delay {*}$outside -max $half [get_ports {rst_n scan_in* scan_clk}]
  set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in* scan_clk}]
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
# The channels' views carry no scan_en arc, so the wire to their scan_en pins has no bound but
# slew. Unbounded, it can reach channel 3 through 3.9 ns of chained buffers, and flat timing in
# shift, which times scan_en into the channels' clock gates, then misses by 153.1 ps. Bound the
# wire to 1 ns. A max delay from a port counts the port's input delay and, at the far end, the
# capture clock's latency, so a bare 1,000 ps reads -397.9 ps on a 463 ps wire. The bound adds the
# input delay back and leaves the clock latency out.
if {$sdc_mode eq "flow"} {
  set_max_delay [expr {$scan_period / 2}] -from [get_ports scan_en]
  set_max_delay [expr {$half + 1000}] -ignore_clock_latency -from [get_ports scan_en] \
    -to [get_pins u_channel*/scan_en]
}

# Every data port, shift
# In shift mode only the chains switch, so every port gets half the scan_clk period. The
# forwarded clock ports carry scan_clk then, and their delays only keep check_setup clean.
# The media inputs are left to the mode file, which counts them from the forwarded clk_dfi.
if {$sdc_mode eq "shift"} {
  set shift_inputs [get_ports {clk_core rst_n test_mode scan_en scan_in* host_req_valid host_req[*]
    host_req_tag* host_wdata_valid host_wdata[*] host_rdata_ready}]
  set shift_outputs [all_outputs]
  set half [expr {$scan_period / 2}]
  set outside [port_reference scan_clk]
  set_input_delay {*}$outside -max $half $shift_inputs
  set_input_delay {*}$outside -min 0 $shift_inputs
  set_output_delay {*}$outside -max $half $shift_outputs
  set_output_delay {*}$outside -min 0 $shift_outputs
}
