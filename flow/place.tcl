# Electrical repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_stage 5_scan_stitch
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Port buffers and repair
buffer_ports
foreach tie_pin [get_lib_pins -quiet {*/TIELOx1_ASAP7_75t_*/L */TIEHIx1_ASAP7_75t_*/H}] {
    repair_tie_fanout $tie_pin
}
repair_design

# Clock gates beside their sinks
if {$gated} {
    source [file join $root flow gate_place.tcl]
}

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

estimate_parasitics -placement
report_design_size Placement
report_clock_slack Placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_place
write_verilog $result_dir/6_place.v
