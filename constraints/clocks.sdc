# Block clocks, in ps
# All four clocks are created on their own ports in every mode. The
# controllers' own flops stay on the functional clocks while shifting, and the
# capture request flop and the scan_en latches stay on scan_clk in func mode.
# The controllers and the ring mux pass the clocks on without generated
# clocks, so the flops see these names.

# clk_dsm, 1.125 GHz from the east edge
create_clock -name clk_dsm -period 888.9 [get_ports clk_dsm]
set_clock_uncertainty -setup 26.667 [get_clocks clk_dsm]

# clk_bb, 562.5 MHz from the west edge
create_clock -name clk_bb -period 1777.8 [get_ports clk_bb]
set_clock_uncertainty -setup 53.334 [get_clocks clk_bb]

# clk_ring, 100 MHz from the north edge
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]

# scan_clk, 100 MHz from the north edge, test only
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]

# Hold margin
set_clock_uncertainty -hold 8 [all_clocks]
