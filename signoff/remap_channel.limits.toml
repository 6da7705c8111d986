# Channel partition, placed four times in the engine
kind = "block"
kit = "asap7"

# planned 22,000 cells, doubled as a ceiling for synthesis settings
cells = 44000

# IR drop, 1% of the 3% rail budget
[limits]
ir_drop_pct = 1.0

# M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power by assumption
[power]
macro_mw.fakeram_256x64 = 6.0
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

# outline at RTL freeze: 116.64 x 233.28 um, 54% utilization, tall 1:2
[[goal]]
figure = "die_area_um2"
max = 27210.0
