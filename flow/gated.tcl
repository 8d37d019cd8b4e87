# Release 1.4, clock gating on the 1.2 GHz grade: what differs from release 1.2

# Clock gates
# The project's gates are the ICG cells of the clock_gate wrappers. A gate
# that drives a macro clock pin sits beside that pin, and the others sit at
# the centre of the registers behind them.
set gate_pattern {\.u_gate_[a-z0-9_]+\.u_icg$}
set gate_macro_gap 0.5

# A macro clock pin loads its gate with about 33 fF, which takes an ICGx1 to
# over 500 ps of slew, so macro gates get the strongest gate in the tree's
# flavour, which drives the pin as the tree's buffers would.
set gate_macro_master ICGx8DC_ASAP7_75t_L

# Registers that launch a clock-domain crossing
# INVERT and OVERLOAD_MUTE are registers of the RTL again in this release, so
# no chain ends on the ring node's settings or on clk_bb's copies of them.
set crossing_launch [string map {{u_bb_ctrl[./](} {u_bb_ctrl[./](load_invert|load_mute|} \
                                 {u_node[./](} {u_node[./](invert|overload_mute|}} $crossing_launch]

# Clock tree
# Sinks are clustered 40 to a leaf. Left to its own choice, the tree builder
# gave clk_dsm 192 leaf buffers on one netlist and 284 on the next, which
# differed in one gate's enable: 1 mW more clock power, and both fast trees
# 10 to 15 ps later. Experiments may pass other options through
# PNR_CTS_EXTRA.
set cts_extra_args [setting_from_env PNR_CTS_EXTRA {-sink_clustering_size 40}]
set cts_buffers [setting_from_env PNR_CTS_BUFFERS $cts_buffers]

# Setup repair
# The SLVT fallback swaps the cells of the failing paths alone, path by path
# from the worst, and stops once no endpoint fails or the budget of swaps is
# spent.
set slvt_path_budget 400

proc gate_instances {} {
    set gates {}
    foreach inst [[block] getInsts] {
        if {[regexp $::gate_pattern [$inst getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

proc gate_output_net {gate} {
    return [[$gate findITerm GCLK] getNet]
}

# Macro clock pin that a gate drives, or nothing
proc gate_macro_pin {gate} {
    set net [gate_output_net $gate]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    return ""
}

# Clock input of the gate that drives a macro clock pin
# Every macro clock is gated in this release, so a pin with any other driver
# stops the flow.
proc gate_clock_input {macro_pin} {
    set driver [[$macro_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp $::gate_pattern [[$driver getInst] getName]]} {
        error "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName] is not driven by a clock gate"
    }
    return [[$driver getInst] findITerm CLK]
}

# Roots of the fast trees
# The gated trees have more leaves and one level more than 1.2's, and the
# published mean arrivals are 1.1's. Measured on the first routed layout,
# clk_bb's mean at SS lay 0.5 ps above its band and clk_dsm's 4.6 ps below
# its band. clk_bb's root buffer drives one buffer and nothing else, so it is
# taken out, and clk_dsm gets a root buffer more.
set tree_root_trim [setting_from_env PNR_ROOT_TRIM {u_occ_bb}]
set tree_root_delay {u_occ_dsm BUFx16f_ASAP7_75t_L}

proc tree_root_net {controller} {
    set output [[block] findInst $controller.u_clock_out.u_and_or]
    if {$output eq "NULL"} {
        error "no output gate in $controller"
    }
    return [[$output findITerm Y] getNet]
}

proc tree_root_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc trim_tree_root {controller} {
    set net [tree_root_net $controller]
    set loads [tree_root_loads $net]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
        error "the tree behind $controller does not start with a lone buffer"
    }
    set below [[$buffer findITerm Y] getNet]
    set moved [tree_root_loads $below]
    if {[llength $moved] != 1} {
        puts "Clock tree: [$buffer getName] behind $controller drives [llength $moved] cells and stays"
        return
    }
    foreach iterm $moved {
        $iterm connect $net
    }
    puts "Clock tree: [$buffer getName] taken out behind $controller"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
}

proc delay_tree_root {controller master} {
    set net [tree_root_net $controller]
    set driver [[$net getFirstOutput] getInst]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${controller}_root_delay]
    set below [odb::dbNet_create [block] ${controller}_root_clock]
    $below setSigType CLOCK
    foreach iterm [tree_root_loads $net] {
        $iterm connect $below
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $below
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    puts "Clock tree: [$buffer getName] ($master) added behind $controller"
}

# Unclocked and untimed endpoints by mode
# In shift the gates' test enables are held at 1. OpenSTA then passes no
# clock through them, which would leave their registers out of the shift
# scenes' hold repair, so every mode's count is printed and must be 0.
proc report_unclocked {title} {
    set faults 0
    foreach mode [concat flow $::signoff_modes] {
        set_mode $mode
        set report $::result_dir/${title}_unclocked_$mode.txt
        check_setup -verbose -no_clock -unconstrained_endpoints > $report
        set channel [open $report]
        set lines [lsearch -all -inline -not [split [read $channel] \n] {}]
        close $channel
        set scenes [lmap scene [get_scenes -modes $mode] {get_name $scene}]
        puts [format "%s: mode %-6s scenes %-22s %d unclocked or untimed pins" $title $mode [join $scenes ,] \
                  [llength $lines]]
        incr faults [llength $lines]
    }
    set_mode flow
    if {$faults} {
        error "$faults unclocked or untimed pins, see $::result_dir/${title}_unclocked_*.txt"
    }
}

# SLVT on the failing paths alone
# The cells of each failing path, worst first, go to SLVT where the kit has
# the twin, and the timer is asked again after each path.
proc swap_failing_paths_to_slvt {} {
    set swapped 0
    set paths 0
    while {[worst_slack -max] < 0 && $paths < $::slvt_path_budget} {
        set path [lindex [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1] 0]
        if {$path eq ""} {
            break
        }
        incr paths
        set changed 0
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            set inst [[block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
            if {$inst eq "NULL"} {
                set inst [[block] findInst [get_full_name $cell]]
            }
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            if {![regexp {^(.*)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] all base]} {
                continue
            }
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} {
                continue
            }
            $inst swapMaster $twin
            incr swapped
            incr changed
        }
        if {$changed == 0} {
            break
        }
    }
    puts [format "Setup repair: %d cells to SLVT on %d failing paths, setup WNS %.1f ps" \
              $swapped $paths [worst_slack -max]]
}

# Setup repair on the failing paths alone
# After the tree, the repair of 1.2's flow sizes every cell for slack and
# area, on paths that meet as well: on this netlist it sized 8,603 cells up
# for 379 failing endpoints (1.2's layout: 4,408), and the streaming window
# drew 98.50 mW. Cut to the failing paths, the repair changed no cell there,
# and the SLVT fallback above closed the 73 ps miss with 1,393 cells on 90
# paths: 97.71 mW, with setup +11.1 and hold +8.2 ps at sign-off.
#
# The power recovery after the tree that the first layouts of this release
# ran (repair_timing -recover_power, 20 ps kept) was taken back by the layout
# tool in each of them, as it saved no area, and is no longer run.
set setup_repair_scope [setting_from_env PNR_SETUP_REPAIR_SCOPE failing]
