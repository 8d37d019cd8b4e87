include = "signoff/rueda_dtx_g12.limits.toml"
name = "rueda_dtx_g12-gated"
design = "build/gated/design.json"
patience = 3

[files]
synth = "build/gated/syn/rueda_dtx.v"
def = "build/gated/pnr/final.def"
gds = "build/gated/pnr/final.gds"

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
model = ["build/gated/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/gated/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/gated/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/gated/src/tb/models/fakeregfile_32x46.sv"]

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

[[crossing]]
scheme = "qualified"
from = ["u_chan_*.u_node.overload_mute"]
reason = "OVERLOAD_MUTE is held by the ring side through a start, because CTRL writes are ignored while BUSY and BUSY is set from the enabling write until the acknowledgement; clk_bb takes it with the start command when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_chan_*.u_bb_ctrl.load_mute"]
reason = "clk_bb's copy of OVERLOAD_MUTE changes only at a start, which waits for clk_dsm's acknowledgement of the previous load; clk_dsm takes it with the coefficients when its synchronized request rises"

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "the last flop of each chain drives scan_out, which carries chain data only in shift; in func and capture the port is not read"

# Faults of the clock gates, each planted in the 1.4 copy and caught by a run
# of the locked bench: the alignment gate shut as soon as run falls, the sine
# table's gate shut at a table read, and the read-back gate without its reset
# term. Release 1.1's two polarity faults and 1.3's four mute faults follow,
# as copies aimed at the 1.4 copy.
[[fault]]
patch = "tests/cases/gate_align_closes_at_stop.patch"
fails = "bench:run/test=playback"

[[fault]]
patch = "tests/cases/gate_sine_without_reads.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/gate_readback_without_reset.patch"
fails = "bench:run/test=polarity"

[[fault]]
patch = "tests/cases/gated_without_enable.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/gated_mid_stream.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/gated_status_clear_releases.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/gated_hidden_after_clear.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/gated_polarity_idle_inverted.patch"
fails = "bench:run/test=polarity"

[[fault]]
patch = "tests/cases/gated_polarity_mid_stream.patch"
fails = "bench:run/test=polarity"

# Power over the streaming window of the workload run, from the first to the
# last DFE sample on either channel, the window over which release 1.3 draws
# 115.566 mW (make power-window, make power-signoff-window)
[power]
from_ns = 87871.804
to_ns = 121684.940

[[goal]]
figure = "power_mw"
max = 98.231                   # 85% of release 1.3's 115.566 mW over the same window

# Drop-in for release 1.3
# A new layout of the grade with 1.3's ports, pins, pin order and outline.
[frozen]
start = "build/mute/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 drops into release 1.3's place in the chip: same pins, pin order and outline, with clock gates and a layout of its own inside"
