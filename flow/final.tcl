# Final checks and the hand-off database, DEF, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_stage 10_eco $hold_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Placement, supplies and wires
global_connect
check_placement
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# Router check on the final wires
drt::check_drc -output_file $result_dir/final_drc.rpt
set markers 0
set lines 0
set report [open $result_dir/final_drc.rpt]
while {[gets $report line] >= 0} {
    incr lines
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
if {$lines > 0 && $markers == 0} {
    error "no marker read from the $lines lines of $result_dir/final_drc.rpt"
}
puts "Final: $markers router check markers"

# Hand-off files
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v

# Timing on extracted wires, both corners
extract_stage_parasitics final
report_design_size Final
report_clock_slack Final
report_clock_slack Final min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tree_targets Final
add_signoff_modes
read_spef $result_dir/final.spef
report_mode_slack Final
if {$gated} {
    report_unclocked Final
}
