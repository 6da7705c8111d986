# Channel with its clock divider renamed in the netlist and the parasitics alike
s/u_divider/u_halver/g
