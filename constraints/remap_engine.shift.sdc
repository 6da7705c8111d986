# Engine top, shift mode

set sdc_mode shift
source constraints/remap_engine.shared.sdc

# Forwarded media clocks
# Each channel's clock muxes pass scan_clk to its media clock ports in shift.
foreach channel $channels {
  create_generated_clock -name clk_dfi_$channel -source [get_ports scan_clk] -divide_by 1 \
    [get_ports m${channel}_dfi_clk]
  create_generated_clock -name clk_ca_$channel -source [get_ports scan_clk] -divide_by 1 \
    [get_ports m${channel}_ca_clk]
  foreach clock [list clk_dfi_$channel clk_ca_$channel] {
    set_clock_uncertainty -setup 300 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
  }
}

# Media ports on the forwarded clocks
# Data counts from the forwarded clock's pin, with half the scan_clk period, as at the channel.
# The media registers sit on the channels' clk_dfi and clk_ca branches, which can arrive well
# after the mean scan_clk arrival.
set shift_half [expr {$scan_period / 2}]
foreach channel $channels {
  set data_inputs [get_ports "m${channel}_rdata*"]
  set_input_delay -clock clk_dfi_$channel -max $shift_half $data_inputs
  set_input_delay -clock clk_dfi_$channel -min 0 $data_inputs
  set data_outputs [get_ports m${channel}_wdata*]
  set command [get_ports m${channel}_cmd*]
  set_output_delay -clock clk_dfi_$channel -max $shift_half $data_outputs
  set_output_delay -clock clk_dfi_$channel -min 0 $data_outputs
  set_output_delay -clock clk_ca_$channel -max $shift_half $command
  set_output_delay -clock clk_ca_$channel -min 0 $command
}

# Forwarded clock ports
# State the channel's shift window of 200 ps between the two clocks. OpenSTA times no data path
# into a port on which a generated clock is defined, so these delays only keep check_setup clean,
# and the shared media bound on these ports covers nothing. The own check 'make forwarded-clocks'
# measures the alignment.
set forward_skew 200
set forward_max [expr {$scan_period / 2 - 300 - $forward_skew}]
foreach channel $channels {
  set_output_delay -clock clk_dfi_$channel -max $forward_max [get_ports m${channel}_ca_clk]
  set_output_delay -clock clk_dfi_$channel -min $forward_skew [get_ports m${channel}_ca_clk]
  set_output_delay -clock clk_ca_$channel -max $forward_max [get_ports m${channel}_dfi_clk]
  set_output_delay -clock clk_ca_$channel -min $forward_skew [get_ports m${channel}_dfi_clk]
}
