# ECO on the routed design for the last setup and hold misses on extracted wires

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_stage 9_route $hold_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_stage_parasitics 10_eco_input

# Cells as routed
# Only new, resized or moved cells lose their wires, so their places and
# masters are noted before any repair.
set routed {}
foreach inst [[block] getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The rows are full of fillers, which make way for a repair and come back
# after legalization.
set editing 0
proc start_edits {} {
    if {!$::editing} {
        remove_fillers
        global_route -start_incremental
        set ::editing 1
    }
}

# Setup, by the flow's constraints
set setup_before [worst_slack -max]
puts [format "ECO: setup WNS %.1f ps before" $setup_before]
if {$setup_before < $eco_setup_margin} {
    start_edits
    repair_setup -setup_margin $eco_setup_margin
}

# Hold, in the flow's and the sign-off modes
add_signoff_modes
read_spef $result_dir/10_eco_input.spef
report_mode_slack "ECO before"
set hold_before [worst_slack -min]
puts [format "ECO: hold WNS %.1f ps before" $hold_before]
if {$hold_before < $eco_hold_margin} {
    start_edits
    repair_timing -hold -hold_margin $eco_hold_margin
}

if {$editing} {
    # Legalization
    # Cells that the repair left alone are locked, so that only the new and
    # resized ones move.
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of the touched nets
    set touched {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name]
            && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $touched] nets to route again"
    global_route -end_incremental

    # Fill and route
    filler_placement $filler_cells
    global_connect
    check_placement
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer -droute_end_iter $route_iterations \
        -output_drc $result_dir/10_eco_drc.rpt -verbose 1
    puts "ECO: [detailed_route_num_drvs] violations left by the router"
} else {
    puts "ECO: nothing to repair"
}

# Leakage recovery
# Threshold swaps keep every cell's place and wires, so they come after the
# routing, on the parasitics of the wires as they now stand.
if {$leakage_recovery} {
    if {$editing} {
        extract_stage_parasitics 10_eco_repaired
    }
    source [file join $root flow leakage.tcl]
}

save_stage 10_eco
extract_stage_parasitics 10_eco
report_design_size ECO
report_mode_slack ECO
