# Rueda-DTX 1.2 GHz speed grade: block limits, from the specification's targets
# at the grade's clocks. clk_dsm 1.2 GHz and clk_bb 600 MHz, with the same
# function, pins and outline as the released block. Port budgets stay absolute:
# the DFE's launch and the serializer's capture do not scale with the period.
kind = "block"
kit = "asap7"
cells = 100000                 # synthesized cells may reach 1.5 times this, twice the 72,343 of release 1.0

[limits]
ir_drop_pct = 1.5              # per rail: the block's share of the 3%, the chip grid above takes the rest

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 3.0, fakeram7_128x64 = 3.0, fakeregfile_32x46 = 3.0 }

# Clocks, by mode. Periods are rounded down, so clk_bb stays exactly twice clk_dsm.
# The fast clocks run in shift too, where the controllers' own flops stay on them.
[[timing.clock]]
name = ["clk_dsm"]
modes = ["func", "capture", "shift"]
period_ns = 0.8333             # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_bb"]
modes = ["func", "capture", "shift"]
period_ns = 1.6666             # 600 MHz
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture", "func"]   # the capture request flop and the scan-side latches in func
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
figure = "die_area_um2"               # the released outline, 238.464 x 149.040 um: a drop-in grade
min = 35500
max = 35600
