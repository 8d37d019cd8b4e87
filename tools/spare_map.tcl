# Mapping of an ECO's logic onto the spare kinds: gatesyn tools/spare_map.tcl IN.v OUT.v
# The spare clusters hold RVT NAND2, NOR2, XOR2, AO21, INV, BUF and AO22
# cells, so every other cell is barred and the logic is mapped for area.

set in_file [lindex $argv 0]
set out_file [lindex $argv 1]
set_thread_count 1

source [file join [file dirname [info script]] libraries.tcl]
foreach file [cell_libraries RVT] {
    read_liberty $file
}
set_dont_use *
unset_dont_use {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO21x1_ASAP7_75t_R
    INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AO22x1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer -none

read_rtl -top spare_logic $in_file
link_design
synthesize -goal area
write_verilog -flat -noattr $out_file
