# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Macros with a typical view only
# The SRAM and register file models exist at the typical corner alone, so their
# delays get 10% either way on top of the corner that the cells are timed at.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
