# Clock periods and setup uncertainties of release 1.2, the 1.2 GHz grade, in ps
# clk_dsm at 1.2 GHz and clk_bb at 600 MHz, rounded down so that clk_bb stays
# exactly twice clk_dsm, with 3% of each period as setup uncertainty; clk_ring
# and scan_clk at 100 MHz as in release 1.1. The grade's mode files name this
# file, and the shared constraints take every period and every bound stated
# as one period of a clock from it.
set clk_dsm_period 833.3
set clk_dsm_setup_uncertainty 25.0
set clk_bb_period 1666.6
set clk_bb_setup_uncertainty 50.0
set clk_ring_period 10000
set clk_ring_setup_uncertainty 300
set scan_clk_period 10000
set scan_clk_setup_uncertainty 300
