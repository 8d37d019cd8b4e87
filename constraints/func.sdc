# Functional mode: test_mode 0, scan_en 0
set sdc_mode func
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Functional mode: the controllers bypass scan_clk and the ring mux takes clk_ring
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/derates.sdc
source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
