# Clock periods and setup uncertainties of releases 1.0 and 1.1, in ps
# clk_dsm at 1.125 GHz and clk_bb at 562.5 MHz, with 3% of each period as
# setup uncertainty; clk_ring and scan_clk at 100 MHz. The constraints take
# every period and every bound stated as one period of a clock from here.
set clk_dsm_period 888.9
set clk_dsm_setup_uncertainty 26.667
set clk_bb_period 1777.8
set clk_bb_setup_uncertainty 53.334
set clk_ring_period 10000
set clk_ring_setup_uncertainty 300
set scan_clk_period 10000
set scan_clk_setup_uncertainty 300
