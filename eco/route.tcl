# ECO routing of the nets whose pins changed

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_eco_stage 1_edit

# Wires of the changed nets
# The incremental session routes globally whatever lost its wires inside it.
set nets [read_net_list 1_edit]
global_route -start_incremental
foreach name $nets {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "ECO: [llength $nets] nets to route again"

# Detailed route
# Wires that the router leaves alone stay as 1.0 routed them.
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -droute_end_iter $route_iterations \
    -output_drc $result_dir/2_route_drc.rpt -verbose 1
puts "ECO: [detailed_route_num_drvs] violations left by the router"

save_stage 2_route
