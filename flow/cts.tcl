# Clock trees, with the macros' clock pins hung on the register trees

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_stage 6_place $hold_corners
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Macro clock pins off the trees
# The tree builder puts SRAMs on a tree of their own, clocked well apart from
# the flops that feed them, so their clock pins are taken off before the trees
# are built.
set macro_clocks {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            if {$gated} {
                set iterm [gate_clock_input $iterm]
            }
            lappend macro_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# Tree build, with the layout tool's bound on skew
source [file join $root tools pnr_cts.tcl]

# Roots of the gated trees
if {$gated} {
    foreach controller $tree_root_trim {
        trim_tree_root $controller
    }
    foreach {controller master} $tree_root_delay {
        delay_tree_root $controller $master
    }
}

# Macro clock pins on the register trees
# Each macro clock pin gets a buffer of its own beside the leaf buffer nearest
# to it, fed by that leaf's input, so that the macro is clocked as a sibling of
# the flops around it. A bare pin on a tree net would hang a long branch off
# it: the SRAM clock pins sit at the top corner of the macros, up to 40 um
# from the rows.
proc tree_leaves {clock_net} {
    set leaves {}
    set nets [list $clock_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                lappend next $output
                foreach sink [$output getITerms] {
                    if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
                        lappend leaves $inst
                        break
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $leaves]
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach {iterm net} $macro_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set source $net
    set location [list $x $y]
    set nearest {}
    foreach leaf [tree_leaves $net] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set source [[$leaf findITerm A] getNet]
            set location [list $leaf_x $leaf_y]
        }
    }

    # A pin far from the rows, as at the north band, whose clock pins face the
    # die edge, takes its clock one level higher to pay for the wire.
    if {$nearest ne "" && $nearest > [um $macro_clock_reach]} {
        set parent [$source getFirstOutput]
        if {$parent ne "NULL" && [regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
            set source [[[$parent getInst] findITerm A] getNet]
        }
    }
    if {$gated} {
        # The macro's clock gate takes the buffer's place, beside the macro
        $iterm connect $source
        puts [format "Clock tree: %s/%s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$source getName]]
        incr index
        continue
    }
    set buffer [odb::dbInst_create [block] $buffer_master macro_clock_buffer_$index]
    set branch [odb::dbNet_create [block] macro_clock_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s/%s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$source getName]]
    incr index
}
global_connect
detailed_placement

# Constraints behind the tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_setup
repair_timing -hold -hold_margin $hold_margin

# Hold in the sign-off modes
add_signoff_modes
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_design_size "Clock tree"
report_clock_slack "Clock tree"
report_clock_slack "Clock tree" min
report_mode_slack "Clock tree"
report_tree_targets "Clock tree"
if {$gated} {
    report_unclocked "Clock tree"
}

save_stage 7_cts
