# Bound a path from a gate's output, which no timing view excuses
$a\
set_max_delay 500.0 -from [get_pins {u_clocks.u_divider.u_dfi_mux.u_select_inverter/Y}] -to [get_ports {req_credit}]
