# Block clocks, in ps
# All four clocks are created on their own ports in every mode. The
# controllers' own flops stay on the functional clocks while shifting, and the
# capture request flop and the scan_en latches stay on scan_clk in func mode.
# The controllers and the ring mux pass the clocks on without generated
# clocks, so the flops see these names.

# Periods and setup uncertainties
# They come from one file for each speed grade: periods.sdc beside this file
# for releases 1.0 and 1.1, or the file that a grade's mode file names in
# sdc_periods before it sources the mode file here. Every bound that the
# constraints state as one period of a clock takes that period from there.
if {![info exists sdc_periods]} {
    set sdc_periods [file join $sdc_dir periods.sdc]
}
source $sdc_periods
unset sdc_periods

# clk_dsm from the east edge
create_clock -name clk_dsm -period $clk_dsm_period [get_ports clk_dsm]
set_clock_uncertainty -setup $clk_dsm_setup_uncertainty [get_clocks clk_dsm]

# clk_bb from the west edge, at half clk_dsm's rate
create_clock -name clk_bb -period $clk_bb_period [get_ports clk_bb]
set_clock_uncertainty -setup $clk_bb_setup_uncertainty [get_clocks clk_bb]

# clk_ring from the north edge
create_clock -name clk_ring -period $clk_ring_period [get_ports clk_ring]
set_clock_uncertainty -setup $clk_ring_setup_uncertainty [get_clocks clk_ring]

# scan_clk from the north edge, test only
create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]
set_clock_uncertainty -setup $scan_clk_setup_uncertainty [get_clocks scan_clk]

# Hold margin
set_clock_uncertainty -hold 8 [all_clocks]
