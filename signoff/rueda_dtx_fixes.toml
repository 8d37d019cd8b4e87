include = "signoff/rueda_dtx.limits.toml"
name = "rueda_dtx-fixes"
design = "build/mend/src/design.json"
patience = 3

[files]
synth = "build/mend/syn/rueda_dtx.v"
def = "build/mend/pnr/final.def"
gds = "build/mend/pnr/final.gds"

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
model = ["build/mend/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/mend/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/mend/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/mend/src/tb/models/fakeregfile_32x46.sv"]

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
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "the last flop of each chain drives scan_out, which carries chain data only in shift; in func and capture the port is not read"

# Faults, each planted in the 1.6 copy and caught by a run of the bench:
# release 1.1's sticky status and table address as they were, then copies of
# 1.1's two faults of the polarity (mend/fault_copies.sh)
[[fault]]
patch = "tests/cases/mend_status_lost_at_stop.patch"
fails = "bench:run/test=fifo"

[[fault]]
patch = "tests/cases/mend_table_address_held.patch"
fails = "bench:run/test=tables"

[[fault]]
patch = "tests/cases/mend_polarity_idle_inverted.patch"
fails = "bench:run/test=polarity"

[[fault]]
patch = "tests/cases/mend_polarity_mid_stream.patch"
fails = "bench:run/test=polarity"

# ECO on release 1.1's routed database
# The netlist patch replaces the cones of the four sticky status bits and the
# table address of each ring node: 85 gates added and the 78 that only fed
# those registers removed. The repair adds a few hold buffers. The router
# rewires the nets on changed pins and some of their neighbours. Fillers are
# not counted.
[frozen]
start = "build/eco/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates that the netlist patch removes, as eco/derive_patch.py lists them
# under "removes" in build/mend/patch.json
except = [
  "_088784_", "_089503_", "_105072_", "_105110_", "_105111_", "_105113_", "_105194_", "_105833_",
  "_105834_", "_105835_", "_105836_", "_105837_", "_105838_", "_105839_", "_105842_", "_105843_",
  "_105845_", "_105846_", "_105847_", "_105850_", "_105851_", "_105855_", "_105856_", "_105857_",
  "_105858_", "_105859_", "_105860_", "_105862_", "_105863_", "_105878_", "_105879_", "_105881_",
  "_105882_", "_105883_", "_105885_", "_106102_", "_119722_", "_119826_", "_119827_", "_119828_",
  "_119829_", "_119830_", "_119831_", "_119832_", "_119833_", "_119879_", "_119880_", "_119881_",
  "_119882_", "_120444_", "_120445_", "_120493_", "_120494_", "_120495_", "_120666_", "_129216_",
  "_129315_", "_129605_", "_129606_", "_129607_", "_129608_", "_129609_", "_129610_", "_129611_",
  "_129612_", "_129613_", "_129614_", "_129615_", "hold8745", "hold8747", "hold8765", "hold8770",
  "hold8803", "hold8805", "hold8825", "hold8886", "hold8890", "hold8897"
]
reason = "release 1.6 is an ECO in the ring domain of release 1.1: no cell of 1.1 moves or is resized, ports, pins and outline stay, and no tree cell or sink changes"

[[goal]]
figure = "cells_added"
max = 110

[[goal]]
figure = "cells_removed"
max = 78

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 350
