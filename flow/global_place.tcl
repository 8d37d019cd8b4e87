# Global placement, with the checks that stop the flow in CI

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_stage 3_scan_swap

# Constraints
# The timer only warns when a pattern matches nothing, so the object queries
# raise an error while the constraints are read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ${query}_unchecked
    proc $query {args} [string map [list QUERY $query] {
        set found [QUERY_unchecked {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "constraint matches nothing: QUERY $args"
        }
        return $found
    }]
}
read_constraints
foreach query $queries {
    rename $query {}
    rename ${query}_unchecked $query
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Unconstrained endpoints
set report $result_dir/4_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set lines [split [string trim [read [set file [open $report]]]] \n]
close $file
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    error "unconstrained endpoints, see $report: [lrange $lines 0 5]"
}

# Macro placement
# Every macro must be fixed, inside the core, on the manufacturing grid, in R0
# or MY, and clear of the others.
set core [[block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "$name is in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
}

global_placement -timing_driven -density $place_density

# Spare cells
if {$spare_cells} {
    source [file join $root flow spares.tcl]
}

# Supply pins
# Every supply pin must be on its supply net. The cells are not on their rows
# yet, so the grid check covers the supply wires alone here.
set unconnected {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}
            && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "unconnected supply pins: [lrange $unconnected 0 9] ([llength $unconnected] in all)"
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

estimate_parasitics -placement
report_design_size "Global placement"
report_clock_slack "Global placement"

save_stage 4_global_place
