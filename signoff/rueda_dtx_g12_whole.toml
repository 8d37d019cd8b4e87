# Power of the 1.2 GHz grade's layout over the whole workload run, for
# releases 1.3 and 1.4 alike: signoff run ... --only power, with
# -D build=FOLDER for a layout other than 1.3's
include = "signoff/rueda_dtx_g12.limits.toml"
name = "rueda_dtx_g12-whole"
design = "$build/design.json"
patience = 3

[vars]
build = "build/mute"

[files]
def = "$build/pnr/final.def"

[[mode]]
name = "func"
sdc = ["constraints/g12/func.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["$build/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$build/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["$build/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["$build/src/tb/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
