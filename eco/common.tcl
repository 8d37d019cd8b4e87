# Settings and procedures of the ECO stages on the 1.0 routed database

source [file join [file dirname [info script]] .. flow common.tcl]

# Inputs and results
set eco_base [setting_from_env ECO_BASE $root/build/pnr/final.odb]
set eco_patch [setting_from_env ECO_PATCH $root/build/eco/patch.json]
set result_dir [setting_from_env ECO_DIR $root/build/eco/pnr]
file mkdir $result_dir

# Timing
# Every stage times all three sign-off modes at the three corners. Endpoints
# that the change reaches are held to the tree's hold margin, so that the
# ECO keeps the hold floor that 1.0 signed off with. Hold repair takes the
# buffer that 1.0's repair used most.
set eco_corners {SS TT FF}
set eco_modes {func shift capture}
set change_setup_margin [setting_from_env ECO_SETUP_MARGIN 0]
set change_hold_margin [setting_from_env ECO_HOLD_MARGIN $hold_margin]
set hold_buffer BUFx2_ASAP7_75t_R
set filler_prefix ECO_FILLER_

# The constraints reuse the name functional_clocks for a clock collection,
# so the settings' list of port names is kept under a name of its own.
set domain_clocks $functional_clocks

proc open_eco_stage {stage} {
    if {$stage eq "base"} {
        read_libs $::eco_corners
        read_db $::eco_base
    } else {
        open_stage $stage $::eco_corners
    }
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

proc read_patch {} {
    # The router's Tcl starts without the system's package paths, so tcllib
    # is found through the paths of the system's own tclsh.
    if {[catch {package require json}]} {
        lappend ::auto_path {*}[exec tclsh << {puts $auto_path}]
        package require json
    }
    set file [open $::eco_patch]
    set patch [json::json2dict [read $file]]
    close $file
    foreach key {nets cells moves removes} {
        if {![dict exists $patch $key]} {
            dict set patch $key {}
        }
    }
    return $patch
}

# Names from synthesis carry plain brackets, and the database keeps them
# escaped as the netlist reader left them.
proc db_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc find_net {name} {
    set net [[block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [[block] findNet $name]
    }
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getName] in $::filler_cells}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Placement of new cells in filler gaps
# The fillers of 1.0 cover every free site of the rows, so a run of abutting
# fillers is legal room for a new cell. The run nearest to the cell's target
# is cleared, the cell goes into it with the row's orientation, and the
# rest of the cleared run is filled again later.
proc index_fillers {} {
    set ::fillers {}
    foreach inst [[block] getInsts] {
        if {[is_filler $inst]} {
            set box [$inst getBBox]
            dict lappend ::fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] $inst]
        }
    }
    dict for {row_y pieces} $::fillers {
        dict set ::fillers $row_y [lsort -integer -index 0 $pieces]
    }
}

proc filler_runs {x y reach} {
    set runs {}
    dict for {row_y pieces} $::fillers {
        if {abs($row_y - $y) > $reach} {
            continue
        }
        set start {}
        foreach piece $pieces {
            lassign $piece low high orient
            if {$high < $x - $reach || $low > $x + $reach} {
                continue
            }
            if {$start ne "" && $low == $end} {
                set end $high
                continue
            }
            if {$start ne ""} {
                lappend runs [list $row_y $start $end $run_orient]
            }
            set start $low
            set end $high
            set run_orient $orient
        }
        if {$start ne ""} {
            lappend runs [list $row_y $start $end $run_orient]
        }
    }
    return $runs
}

proc place_in_gap {inst target} {
    if {![info exists ::fillers]} {
        index_fillers
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set site [[$master getSite] getWidth]
    lassign $target x y
    set best {}
    foreach reach [list [um 10] [um 25] [um 60]] {
        foreach run [filler_runs $x $y $reach] {
            lassign $run row_y low high orient
            if {$high - $low < $width} {
                continue
            }
            set left [expr {$x - $width / 2}]
            set left [expr {max($low, min($high - $width, $left))}]
            set left [expr {$low + (($left - $low) / $site) * $site}]
            set cost [distance [list [expr {$left + $width / 2}] [expr {$row_y + $height / 2}]] $target]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row_y $left $orient]
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "no filler gap for [$inst getName] within 60 um of its target"
    }
    lassign $best cost row_y left orient

    # Clear the sites
    set right [expr {$left + $width}]
    set kept {}
    set cleared 0
    foreach piece [dict get $::fillers $row_y] {
        lassign $piece low high piece_orient filler
        if {$low < $right && $high > $left} {
            odb::dbInst_destroy $filler
            incr cleared
        } else {
            lappend kept $piece
        }
    }
    dict set ::fillers $row_y $kept
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    return $cleared
}

# Legalization with every other cell locked
# The new cells already sit on free sites, so the legalizer only confirms
# them. Nothing else may move, so every other instance is locked for the call
# and given its own status back after it.
proc legalize {new_insts} {
    set statuses {}
    foreach inst [[block] getInsts] {
        if {$inst in $new_insts} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status ne "LOCKED" && $status ne "FIRM" && $status ne "COVER"} {
            lappend statuses $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    set before [lmap inst $new_insts {$inst getLocation}]
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    set shifted 0
    foreach inst $new_insts location $before {
        if {[$inst getLocation] ne $location} {
            incr shifted
        }
    }
    return $shifted
}

# Scan chains
# A chain link runs from a flop's QN to the next flop's SI, directly or
# through buffers and inverters, the way the stitching and the layout check
# follow it.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                set pin [[$iterm getMTerm] getName]
                set master [[[$iterm getInst] getMaster] getName]
                if {$pin eq "SI"} {
                    lappend found [$iterm getInst]
                } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
                    set output [[$iterm getInst] findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc trace_chains {} {
    set chains {}
    foreach bterm [[block] getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set flops {}
        set loads [scan_loads [$bterm getNet]]
        while {[llength $loads] == 1} {
            set flop [lindex $loads 0]
            lappend flops $flop
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                break
            }
            set loads [scan_loads [$output getNet]]
        }
        if {[llength $loads] > 1} {
            error "scan chain $index forks after [llength $flops] flops"
        }
        dict set chains $index $flops
    }
    if {[dict size $chains] != $::scan_chains} {
        error "found [dict size $chains] scan chains, $::scan_chains wanted"
    }
    return $chains
}

proc chain_spread {chains} {
    set lengths [lmap {index flops} $chains {llength $flops}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    return [list $shortest $longest [expr {double($longest) / $shortest - 1}]]
}

# Functional clock that reaches a register's clock pin, through the tree's
# buffers, gates and muxes back to the ports
proc clock_domain {inst} {
    set ports [clock_ports [[$inst findITerm CLK] getNet]]
    set clocks [lmap port $ports {expr {$port in $::domain_clocks ? $port : [continue]}}]
    if {[llength $clocks] != 1} {
        error "[$inst getName] is clocked by [llength $clocks] functional clocks ($clocks)"
    }
    return [lindex $clocks 0]
}

proc clock_ports {net} {
    global clock_memo
    set name [$net getName]
    if {[info exists clock_memo($name)]} {
        return $clock_memo($name)
    }
    set clock_memo($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential]} {
            set inputs [list [$inst findITerm CLK]]
        } else {
            set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
        }
        foreach input $inputs {
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lappend found {*}[clock_ports [$input getNet]]
            }
        }
    }
    set clock_memo($name) [lsort -unique $found]
    return $clock_memo($name)
}

# Touched nets
# Each stage that changes pins lists the nets in a file beside its database,
# and the routing stage takes their wires away.
proc write_net_list {stage nets} {
    set file [open $::result_dir/${stage}_nets.txt w]
    foreach net [lsort -unique $nets] {
        puts $file $net
    }
    close $file
}

proc read_net_list {stage} {
    set file [open $::result_dir/${stage}_nets.txt]
    set nets [split [string trim [read $file]] \n]
    close $file
    return $nets
}

# Timing of every mode at every corner
# Capture mode's hold is reported from registers only: the port paths into
# the ring node take SRAM clock pins as their reference in the router's
# sessions, which asks for some 180 ps of hold that sign-off does not see.
proc add_eco_modes {spef} {
    set ::signoff_modes $::eco_modes
    add_signoff_modes
    read_spef $spef
}

proc report_eco_slack {title} {
    report_mode_slack $title
    foreach corner $::corner_names {
        set scene capture_$corner
        set paths [find_timing_paths -path_delay min -scenes $scene -from [all_registers -clock_pins] \
                       -group_path_count 1]
        if {[llength $paths]} {
            puts [format "%s: scene %-10s hold WNS %8.1f ps from registers" $title $scene \
                      [get_property [lindex $paths 0] slack]]
        }
    }
}
