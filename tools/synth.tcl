# Synthesis of rueda_dtx at the SS corner: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out_dir
set_thread_count 4

# Libraries
# The first file sets the units (ps, fF), so RVT comes first and the macros,
# whose Liberty is in ns and pF, come last. SYNTH_VT names the flavours.
source [file join [file dirname [info script]] libraries.tcl]
set flavours {RVT LVT SLVT}
if {[info exists env(SYNTH_VT)] && $env(SYNTH_VT) ne ""} {
    set flavours $env(SYNTH_VT)
}
foreach file [concat [cell_libraries $flavours] $macro_libraries] {
    read_liberty $file
}

# Barred cells
# Every flop must have a scan twin (DFFHQNx1 becomes SDFHx1 after the
# floorplan), so DFFHQx4, the falling-edge and asynchronous flops and the
# latches stay out. The xp and x1p cells are barred as in the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF*}

# Price of the leaky flavours
# SLVT is capped at 28% of the cells. With the tool's own price a fifth of the
# cells came out SLVT; at 0.5 (tools.mk) about 3% do and the estimate still
# meets clk_dsm.
if {[info exists env(SYNTH_LEAK_PRICE)] && $env(SYNTH_LEAK_PRICE) ne ""} {
    set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]
}

# Registers as written
# The sign-off RTL check pairs registers by name, so constant and equal
# registers stay and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top rueda_dtx {*}$rtl_files
link_design

# Clock gates of the clock_gate wrapper
# A gate whose enable is tied on would otherwise be removed.
set_dont_touch [get_cells -hierarchical *.u_icg]

# Functional constraints
# SYNTH_SDC names a speed grade's functional mode, which sources the shared
# files in constraints/, so that folder is opened to the reader too.
set sdc_file $root/constraints/func.sdc
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
    set sdc_file [file normalize $env(SYNTH_SDC)]
    read_sdc -read_dir /opt/signoff -read_dir $root/constraints $sdc_file
} else {
    read_sdc -read_dir /opt/signoff $sdc_file
}

# Build
# High effort rated 15% better than medium on this design (FLOW-047), for a
# run of about 50 s.
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/rueda_dtx.v

# Reports
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
source [file join [file dirname [info script]] synth_report.tcl]
