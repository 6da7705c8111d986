# Table SRAM eight times slower

# Derate the first table macro of u_channel1 so that its reads miss the clk_core period.
set_timing_derate -late -cell_delay 8.0 [get_cells u_channel1/*u_table0.u_macro]
puts "Derated [get_full_name [get_cells u_channel1/*u_table0.u_macro]] by 8"
