# Global routing, which must end without overflow

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_stage 7_cts $hold_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Layers
# M7 loses a third of its tracks to the obstructions over the reserved tracks,
# which the router counts itself, so it takes the same adjustment as M2 to M5.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M6 $m6_routing_adjustment

file delete $result_dir/8_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $result_dir/8_congestion.rpt -verbose

# Overflow
# The router may stop with a few edges over their adjusted capacity while
# they still have free tracks. It lists each such edge in the congestion
# report, which it writes only when there is one.
set overflow 0
if {[file exists $result_dir/8_congestion.rpt]} {
    set report [open $result_dir/8_congestion.rpt]
    set text [read $report]
    close $report
    set overflow [regexp -all -line {^violation type:} $text]
    if {!$overflow && [string trim $text] ne ""} {
        error "no edge read from $result_dir/8_congestion.rpt"
    }
}
if {$overflow} {
    error "global route ends with $overflow gcell edges over capacity, see $result_dir/8_congestion.rpt"
}

# Repair on the routed wires
# Global routes run longer than the placement estimate, so setup and hold are
# repaired again on them and the touched nets are rerouted.
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup
repair_timing -hold -hold_margin $hold_margin

# Hold in the sign-off modes
add_signoff_modes
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_design_size "Global route"
report_clock_slack "Global route"
report_clock_slack "Global route" min
report_mode_slack "Global route"
report_tree_targets "Global route"

save_stage 8_global_route
