# Wear-leveling remap engine, top level
kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own, doubled as a ceiling for synthesis settings
cells = 28000

# IR drop, 2% of the 3% rail budget
[limits]
ir_drop_pct = 2.0

# M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power by assumption
[power]
macro_mw.fakeram7_64x256 = 8.0

# functional clocks, 3% setup and 8 ps hold uncertainty
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_dfi*"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_ca*"
modes = ["func"]
period_ns = 3.3333
uncertainty_ns = [0.008, 0.100]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# host port, north edge: 65% of the period is outside the block
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

# media data on the forwarded clk_dfi, south edge
[[timing.port]]
name = ["m*_wdata*", "m*_rdata*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
against = "pin"

# media command and address on the forwarded clk_ca
[[timing.port]]
name = "m*_cmd*"
modes = ["func"]
output_ns = [0.0, 1.330]
against = "pin"

# reset and test, west edge: half the period of their clock
[[timing.port]]
name = ["rst_n", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# neighbour's drive and load on every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput at the host port: one 64-byte line every two core cycles
[[goal]]
figure = "bench_host_bytes_per_cycle"
min = 32.0

# outline at RTL freeze: 512.928 x 360.72 um, four partitions 10.08 um apart
[[goal]]
figure = "die_area_um2"
max = 185024.0
