# Fillers and detailed routing

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_stage 8_global_route $hold_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fillers
# Every gap in the rows is filled, decaps first, before the router runs, so
# that it knows the decaps' M1 shapes.
filler_placement $filler_cells
global_connect
check_placement

# Route
# Signal and clock wires stay on M2 to M7. The obstructions over the reserved
# M7 tracks came with the floorplan.
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -droute_end_iter $route_iterations \
    -output_drc $result_dir/9_route_drc.rpt -verbose 1
puts "Detailed route: [detailed_route_num_drvs] violations left by the router"

# Results
# The database is saved before extraction, which drops the router's patches.
save_stage 9_route
write_verilog $result_dir/9_route.v
extract_stage_parasitics 9_route
report_design_size "Detailed route"
report_clock_slack "Detailed route"
report_clock_slack "Detailed route" min
report_tree_targets "Detailed route"
add_signoff_modes
read_spef $result_dir/9_route.spef
report_mode_slack "Detailed route"
