include = "signoff/rueda_dtx_g12.limits.toml"
name = "rueda_dtx_g12-mute"
design = "build/mute/design.json"
patience = 3

[files]
synth = "build/mute/syn/rueda_dtx.v"
def = "build/mute/pnr/final.def"
gds = "build/mute/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g12/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g12/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/g12/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/mute/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/mute/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/mute/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/mute/src/tb/models/fakeregfile_32x46.sv"]

[[allow]]
what = "latch"
names = ["u_occ_bb.u_scan_en_latch.u_latch", "u_occ_dsm.u_scan_en_latch.u_latch"]
reason = "the scan side of each clock controller opens through a latch transparent while scan_clk is low, so scan_en never changes the gate while scan_clk is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_bb_n", "rst_dsm_n", "rst_ring_n"]
reason = "asynchronous port resets, each taken only by its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan_*.u_fifo.write_gray", "u_chan_*.u_fifo.read_gray"]
reason = "FIFO pointers in Gray code, bounded to one clk_dsm period so one value's bits arrive within a read cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan_*.u_fifo.write_active", "u_chan_*.u_fifo.read_active", "u_chan_*.u_fifo.wr_overflow", "u_chan_*.u_fifo.rd_underflow", "u_chan_*.u_bb_ctrl.command_ack", "u_chan_*.u_bb_ctrl.load_request", "u_chan_*.u_bb_ctrl.running", "u_chan_*.u_dsm_ctrl.load_ack", "u_chan_*.u_dsm_ctrl.status_request", "u_chan_*.u_node.dsm_status_ack", "u_chan_*.u_node.enable", "u_chan_*.u_plan.command_request", "u_reset_hub.busy", "u_reset_hub.request_bb", "u_reset_hub.request_dsm", "u_reset_hub.u_sync_busy_bb.stage2", "u_reset_hub.u_sync_busy_dsm.stage2", "u_occ_bb.done", "u_occ_bb.g_scan_request.capture_request"]
reason = "single-bit levels: the FIFO side flags, the requests and acknowledgements of the four-phase handshakes, the channel enable, the reset hub's requests and holds, and the controllers' capture handshake"

[[crossing]]
scheme = "qualified"
from = ["u_chan_*.u_plan.command_*", "u_chan_*.u_node.staging*", "u_chan_*.u_plan.active_word*"]
reason = "settings, plan word and table word held by the ring side from before its request until the acknowledgement; clk_bb takes them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_chan_*.u_bb_ctrl.load_a", "u_chan_*.u_bb_ctrl.load_a2", "u_chan_*.u_bb_ctrl.load_start"]
reason = "notch coefficients and the start flag held by clk_bb until clk_dsm acknowledges; clk_dsm takes them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_chan_*.u_bb_ctrl.command_readback", "u_chan_*.u_dsm_ctrl.status_report"]
reason = "table read data and status reports held by the fast side until the ring side acknowledges; the ring takes them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_chan_*.u_node.invert"]
reason = "INVERT is held by the ring side through a start, because CTRL writes are ignored while BUSY and BUSY is set from the enabling write until the acknowledgement; clk_bb takes it with the start command when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_chan_*.u_bb_ctrl.load_invert"]
reason = "clk_bb's copy of INVERT changes only at a start, which waits for clk_dsm's acknowledgement of the previous load; clk_dsm takes it with the coefficients when its synchronized request rises"

# OVERLOAD_MUTE's launching registers are spare flops, named as the spare map
# of the fix names them (build/mute/spare_map.json)
[[crossing]]
scheme = "qualified"
from = ["spare_37_flop_clk_ring", "spare_26_flop_clk_ring"]
reason = "OVERLOAD_MUTE (u_chan_a and u_chan_b.u_node.overload_mute) is held by the ring side through a start, because CTRL writes are ignored while BUSY and BUSY is set from the enabling write until the acknowledgement; clk_bb takes it with the start command when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["spare_37_flop_clk_bb", "spare_25_flop_clk_bb"]
reason = "clk_bb's copy of OVERLOAD_MUTE (u_chan_a and u_chan_b.u_bb_ctrl.load_mute) changes only at a start, which waits for clk_dsm's acknowledgement of the previous load; clk_dsm takes it with the coefficients when its synchronized request rises"

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "the last flop of each chain drives scan_out, which carries chain data only in shift; in func and capture the port is not read"

# Faults of the change that the mute run must catch, planted in the 1.3 copy,
# and release 1.1's two polarity faults aimed at the same copy
[[fault]]
patch = "tests/cases/mute_without_enable.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/mute_mid_stream.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/mute_status_clear_releases.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/mute_hidden_after_clear.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/mute_polarity_idle_inverted.patch"
fails = "bench:run/test=polarity"

[[fault]]
patch = "tests/cases/mute_polarity_mid_stream.patch"
fails = "bench:run/test=polarity"

# Changes against the grade's layout
# A metal-only fix: every cell of 1.2 stays where it was, with its size and
# threshold voltage, and the fix's nets are routed on M2 to M4.
[frozen]
start = "build/g12/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.3 reuses the base layers of the 1.2 GHz grade and changes metal only; the spare flops that it uses are already sinks of their own domain's tree, and the supply layers M8 and M9 and their vias stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The fix changes the pins of 211 nets: 87 new ones, the tie nets and mux
# select nets of the spares it uses, the registers' old next-state nets, the
# chain links and the nets that it taps.
[[goal]]
figure = "nets_rerouted"
max = 215
