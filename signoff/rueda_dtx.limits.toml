# Rueda-DTX block limits, from the specification's targets
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                # per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 3.0, fakeram7_128x64 = 3.0, fakeregfile_32x46 = 3.0 }

# Clocks, by mode
[[timing.clock]]
name = ["clk_dsm"]
modes = ["func", "capture"]
period_ns = 0.8889             # 1.125 GHz
uncertainty_ns = [0.008, 0.026666]

[[timing.clock]]
name = ["clk_bb"]
modes = ["func", "capture"]
period_ns = 1.7778             # 562.5 MHz
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, by interface and mode
[[timing.port]]
name = ["dfe_*"]               # west, clk_bb
modes = ["func", "capture"]
input_ns = [0.050, 0.710]

[[timing.port]]
name = ["pulse_*"]             # east, clk_dsm, serializer hold 30 ps
modes = ["func", "capture"]
output_ns = [-0.030, 0.400]

[[timing.port]]
name = ["ring_*", "scan_*"]    # north
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]                   # functional ports while shifting
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_samples_per_kcycle"   # sustained workload, per channel
min = 1000

[[goal]]
figure = "die_area_um2"               # outline, 1.6:1, from 52% starting utilization at RTL freeze
min = 34500
max = 35600
