# Clock-domain crossings and asynchronous inputs, in ps
# clk_dsm, clk_bb, clk_ring and scan_clk have no fixed phase to each other, so
# no crossing has a hold check. Each keeps a bound on its delay instead,
# counted without the clock trees (-ignore_clock_latency).

# Synchronizer inputs
# Every signal into the first stage of a two-flop synchronizer (u_sync_*) is
# bounded to one clk_dsm period, the shortest in the block. For the FIFO Gray
# pointers (u_sync_wr_gray, u_sync_rd_gray) this keeps the bits of one pointer
# value less than a read-clock period apart, as the Gray code needs. Enables,
# update toggles, acknowledgements, reset requests and the controllers'
# capture handshake use the same bound.
set sync_inputs [get_pins -hierarchical {*u_sync_*.stage1*/D}]
set_max_delay $clk_dsm_period -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Reset ports
# The port resets are asynchronous and reach only the reset synchronizers
# (u_rst_bb, u_rst_dsm, u_rst_ring), which take them as data. The input delay
# of 0 on the domain's own clock only gives the bound a start.
set_input_delay 0 -clock clk_bb [get_ports rst_bb_n]
set_input_delay 0 -clock clk_dsm [get_ports rst_dsm_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set reset_ports [get_ports {rst_bb_n rst_dsm_n rst_ring_n}]
set_max_delay $clk_dsm_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Held data
# Commands, plan words, notch coefficients, table words and status reports are
# loaded in the other domain only after their update toggle has passed both
# synchronizer stages, at least two destination cycles after the source
# register last changed. Bounding each such path to one destination period
# leaves a full cycle for the toggle's own bound and for skew.

# Ring to clk_bb: command word, table word and address, settings copy
set_max_delay $clk_bb_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_bb]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_bb]

# clk_bb to clk_dsm: notch coefficients A and A2
set_max_delay $clk_dsm_period -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_dsm]
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_dsm]

# clk_bb to ring: table read-back word
set_max_delay $clk_ring_period -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_ring]

# clk_dsm to ring: status report
set_max_delay $clk_ring_period -ignore_clock_latency -from [get_clocks clk_dsm] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_dsm] -to [get_clocks clk_ring]

# Scan ports
# Outside shift the chains run on the functional clocks, which have no phase
# relation to the tester's scan_clk. The heads ignore scan_in while scan_en is
# low, and scan_out is read only while the captured values are unloaded on
# scan_clk. We bound both ends to one scan_clk period, as in shift, which keeps
# the 5 ns port budget, and drop the hold check between the unrelated clocks.
set functional_clocks [get_clocks {clk_dsm clk_bb clk_ring}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# scan_in to the chain heads
set_max_delay $scan_clk_period -ignore_clock_latency -from $scan_inputs -to $functional_clocks
set_false_path -hold -from $scan_inputs -to $functional_clocks

# Chain tails to scan_out
set_max_delay $scan_clk_period -ignore_clock_latency -from $functional_clocks -to $scan_outputs
set_false_path -hold -from $functional_clocks -to $scan_outputs
