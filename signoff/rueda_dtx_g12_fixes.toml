include = "signoff/rueda_dtx_g12.limits.toml"
name = "rueda_dtx_g12-fixes"
design = "build/fixes/design.json"
patience = 3

[files]
synth = "build/fixes/syn/rueda_dtx.v"
def = "build/fixes/pnr/final.def"
gds = "build/fixes/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gated/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gated/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gated/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/fixes/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/fixes/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/fixes/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/fixes/src/tb/models/fakeregfile_32x46.sv"]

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

# Faults, each planted in the 1.5 copy and caught by a run of the bench:
# release 1.4's sticky status and table address as they were, then copies of
# 1.4's three faults of the clock gates, 1.3's four of the mute and 1.1's two
# of the polarity (fixes/fault_copies.sh).
[[fault]]
patch = "tests/cases/fixes_status_lost_at_stop.patch"
fails = "bench:run/test=fifo"

[[fault]]
patch = "tests/cases/fixes_table_address_held.patch"
fails = "bench:run/test=tables"

[[fault]]
patch = "tests/cases/fixes_gate_align_closes_at_stop.patch"
fails = "bench:run/test=playback"

[[fault]]
patch = "tests/cases/fixes_gate_sine_without_reads.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/fixes_gate_readback_without_reset.patch"
fails = "bench:run/test=polarity"

[[fault]]
patch = "tests/cases/fixes_without_enable.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/fixes_mid_stream.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/fixes_status_clear_releases.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/fixes_hidden_after_clear.patch"
fails = "bench:run/test=mute"

[[fault]]
patch = "tests/cases/fixes_polarity_idle_inverted.patch"
fails = "bench:run/test=polarity"

[[fault]]
patch = "tests/cases/fixes_polarity_mid_stream.patch"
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

# ECO on release 1.4's routed database
# The netlist patch replaces the cones of the four sticky status bits and the
# table address of each ring node: 83 gates added and the 79 that only fed
# those registers removed. The repair adds 12 hold buffers. The router
# rewires the nets on changed pins and some of their neighbours. Fillers are
# not counted.
[frozen]
start = "build/gated/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates that the netlist patch removes, as eco/derive_patch.py lists them
# under "removes" in build/fixes/patch.json
except = [
  "_094370_", "_094661_", "_094662_", "_108336_", "_109414_", "_109418_", "_109419_", "_109441_",
  "_109677_", "_109780_", "_110589_", "_110590_", "_123526_", "_123527_", "_123528_", "_123529_",
  "_123584_", "_124563_", "_124613_", "_124614_", "_124615_", "_124616_", "_124658_", "_124666_",
  "_133130_", "_133265_", "_133266_", "_133267_", "_133268_", "_133269_", "_133271_", "_133272_",
  "_133273_", "_133274_", "_133275_", "_133276_", "_133277_", "_133278_", "_133279_", "_133280_",
  "_133281_", "_133282_", "_133286_", "_133287_", "_133288_", "_133319_", "_133654_", "_133655_",
  "_133656_", "_133657_", "_133760_", "_133761_", "_133804_", "_133805_", "_133806_", "_133807_",
  "_133808_", "_133809_", "_133810_", "_133812_", "_133815_", "_133816_", "_133818_", "_133819_",
  "_133823_", "_133824_", "_134341_", "_134342_", "hold6231", "hold7061", "hold7068", "hold7069",
  "hold7070", "hold7142", "hold7143", "hold7232", "hold7233", "hold7234", "hold7235"
]
reason = "release 1.5 is an ECO in the ring domain of release 1.4: no cell of 1.4 moves or is resized, ports, pins and outline stay, and no tree cell or sink changes"

[[goal]]
figure = "cells_added"
max = 110

[[goal]]
figure = "cells_removed"
max = 79

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 350
