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
set_max_delay 888.9 -ignore_clock_latency -to $request_inputs
set_false_path -hold -to $request_inputs
