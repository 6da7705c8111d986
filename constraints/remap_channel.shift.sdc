# Channel partition, shift mode

set sdc_mode shift
source constraints/remap_channel.shared.sdc

# Forwarded media clocks
# The clock muxes pass scan_clk to both branches in shift, so the ports forward scan_clk
# through the same delay chains and gates as in func.
create_generated_clock -name clk_dfi_out -source $dfi_root -master_clock scan_clk \
  -divide_by 1 [get_ports media_dfi_clk]
create_generated_clock -name clk_ca_out -source $ca_root -master_clock scan_clk \
  -divide_by 1 [get_ports media_ca_clk]
foreach clock {clk_dfi_out clk_ca_out} {
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Media data and commands on the forwarded clocks
# The media registers sit on the clk_dfi and clk_ca branches, which can arrive well after the
# mean scan_clk arrival in shift, so their data counts from the forwarded clock pins.
set shift_half [expr {$scan_period / 2}]
set media_data_inputs [get_ports media_rdata*]
set_input_delay -clock clk_dfi_out -max $shift_half $media_data_inputs
set_input_delay -clock clk_dfi_out -min 0 $media_data_inputs
set media_data_outputs [get_ports media_wdata*]
set media_command [get_ports media_cmd*]
set_output_delay -clock clk_dfi_out -max $shift_half $media_data_outputs
set_output_delay -clock clk_dfi_out -min 0 $media_data_outputs
set_output_delay -clock clk_ca_out -max $shift_half $media_command
set_output_delay -clock clk_ca_out -min 0 $media_command

# Forwarded clock ports
# State the shift window of 200 ps between the two forwarded clocks. OpenSTA times no data path
# into a port on which a generated clock is defined, so these delays only keep check_setup clean.
# The own check 'make forwarded-clocks' measures the alignment.
set forward_skew 200
set forward_max [expr {$scan_period / 2 - 300 - $forward_skew}]
set_output_delay -clock clk_dfi_out -max $forward_max [get_ports media_ca_clk]
set_output_delay -clock clk_dfi_out -min $forward_skew [get_ports media_ca_clk]
set_output_delay -clock clk_ca_out -max $forward_max [get_ports media_dfi_clk]
set_output_delay -clock clk_ca_out -min $forward_skew [get_ports media_dfi_clk]
