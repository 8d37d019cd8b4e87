# Place-and-route constraints: scan_en and test_mode free, so that shift
# paths get hold repair alongside the functional paths
set sdc_mode flow
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# scan_clk against the functional clocks
# With test_mode and scan_en free, scan_clk and the functional clocks reach the
# same flops through the controllers' output gates and the ring mux, which
# pass only one of them at a time.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_dsm clk_bb clk_ring}]

source $sdc_dir/derates.sdc
source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
