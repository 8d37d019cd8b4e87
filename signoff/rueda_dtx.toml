include = "signoff/rueda_dtx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/syn/rueda_dtx.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Clocks outside the modes that the limits name. The controllers' own flops
# stay on the functional clocks while shifting, and the capture request flop
# and the scan-side latch sit on scan_clk in func mode.
[[timing.clock]]
name = ["scan_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_dsm"]
modes = ["shift"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.026666]

[[timing.clock]]
name = ["clk_bb"]
modes = ["shift"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.053333]

[[allow]]
what = "latch"
names = ["u_occ_bb.u_scan_en_latch.u_latch", "u_occ_dsm.u_scan_en_latch.u_latch"]
reason = "the scan side of each clock controller opens through a latch transparent while scan_clk is low, so scan_en never changes the gate while scan_clk is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
