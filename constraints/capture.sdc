# At-speed capture mode: test_mode 1, scan_en 0
set sdc_mode capture
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Capture mode: the controllers pass two functional pulses and the ring mux takes scan_clk
set_case_analysis 1 [get_ports test_mode]
# Capture mode: scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/derates.sdc
source $sdc_dir/ports.sdc

# Functional crossings
# The FIFO and the other crossings between clk_bb and clk_dsm keep their
# functional exceptions from crossings.sdc. They are untimed as synchronous
# paths here because the clk_dsm controller pulses only after the clk_bb pair
# has ended, so no capture edge of one domain follows a launch of the other
# within a period.
source $sdc_dir/crossings.sdc

# Ring crossings
# The ring flops run on scan_clk here and capture on the request pulse itself,
# before either pulse pair, so the ring crossings are untimed as synchronous
# paths too. They keep the bounds that they have on clk_ring in func mode.

# Ring to clk_bb: command word, table word and address, settings copy
set_max_delay $clk_bb_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_bb]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_bb]

# clk_bb to ring: table read-back word
set_max_delay $scan_clk_period -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks scan_clk]

# clk_dsm to ring: status report
set_max_delay $scan_clk_period -ignore_clock_latency -from [get_clocks clk_dsm] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_dsm] -to [get_clocks scan_clk]
