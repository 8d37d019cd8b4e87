# Scan shift mode: test_mode 1, scan_en 1
set sdc_mode shift
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Shift mode: the controllers and the ring mux pass scan_clk to every scan flop
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their scan input
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/derates.sdc
source $sdc_dir/ports.sdc

# Capture handshake
# The controllers' own flops stay on the functional clocks while shifting. The
# request toggle from scan_clk and the done toggle from clk_bb reach them
# through synchronizers only, bounded as in func mode.
set request_inputs [get_pins -hierarchical {u_occ_*.u_sync_request.stage1*/D}]
set_max_delay $clk_dsm_period -ignore_clock_latency -to $request_inputs
set_false_path -hold -to $request_inputs

# Reset ports
# The resets are asynchronous in every mode, although ports.sdc puts each
# input on scan_clk here. They reach only the first stages of the reset
# synchronizers, which take scan data while scan_en is high. We bound them to
# one scan_clk period, which covers the 5 ns budget, and drop the hold check
# as in func mode.
set reset_ports [get_ports {rst_bb_n rst_dsm_n rst_ring_n}]
set_max_delay $scan_clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
