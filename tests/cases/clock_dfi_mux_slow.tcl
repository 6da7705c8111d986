# Divided clock mux twenty times slower

# Derate the clk_dfi mux of u_channel2, so that its clk_dfi registers lag the other partitions'.
set mux [get_cells u_channel2/*dfi_mux.u_cell]
set_timing_derate -early -cell_delay 20.0 $mux
set_timing_derate -late -cell_delay 20.0 $mux
puts "Derated [get_full_name $mux] by 20"
