# Procedures shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]
source [file join $root tools pnr_repair.tcl]

proc read_lefs {} {
    read_lef $::tech_lef
    foreach flavour $::flavours {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform_dir/lef/$macro.lef
    }
}

# Liberty for one corner, or for several under define_corners. The macros
# have a typical view only, which every corner takes.
proc read_libs {{corners {}}} {
    if {$corners eq ""} {
        set corners $::timing_corners
    }
    set several [expr {[llength $corners] > 1}]
    set ::corner_names [string tolower $corners]
    set ::slow_scene {}
    if {$several} {
        define_corners {*}[string tolower $corners]
        set ::slow_scene [list -scenes [string tolower [lindex $corners 0]]]
    }
    foreach corner $corners {
        set option [expr {$several ? [list -corner [string tolower $corner]] : {}}]
        set ::liberty_files([string tolower $corner]) {}

        # Standard cells first, because the first library sets the units (ps, fF)
        foreach flavour $::flavours {
            set vt [dict get {R RVT L LVT SL SLVT} $flavour]
            foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz
                                     OA 211120.lib.gz SEQ 220123.lib} {
                read_liberty {*}$option $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
                lappend ::liberty_files([string tolower $corner]) \
                    $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
            }
        }
        foreach macro $::macro_masters {
            read_liberty {*}$option $::lib_dir/$macro.lib
            lappend ::liberty_files([string tolower $corner]) $::lib_dir/$macro.lib
        }
    }
}

proc open_stage {stage {corners {}}} {
    read_libs $corners
    read_db $::result_dir/$stage.odb
}

# The flow's constraints are a mode of their own, named before anything is
# read, so that the sign-off modes can join them later.
proc read_constraints {} {
    set_mode flow
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_wire_rc -signal -layer $::wire_rc_layer_signal
    set_wire_rc -clock -layer $::wire_rc_layer_clock
    set_dont_use $::dont_use_cells
}

# Sign-off modes
# The flow's constraints leave test_mode and scan_en free, which hides some
# port paths of the sign-off modes: every port runs on scan_clk in shift, and
# the scan ports meet the functional clocks in func. These modes therefore
# join as modes of their own at every corner, for hold repair and for the
# reports. Setup is repaired before they join.
proc add_signoff_modes {} {
    foreach mode $::signoff_modes {
        read_sdc -mode $mode [file join $::constraint_dir $mode.sdc]
        foreach corner $::corner_names {
            define_scene ${mode}_$corner -mode $mode -liberty $::liberty_files($corner)
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode flow
}

# Worst setup and hold slack of each mode and corner
proc report_mode_slack {title} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts [format "%s: scene %-10s setup WNS %8.1f ps  hold WNS %8.1f ps" $title $name \
                  [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
}

# Setup repair
# We repair on RVT and LVT first, because with SLVT allowed from the start
# the repair resized about 40,000 cells and left 33% of them SLVT, over the
# cap. Endpoints that still fail then get threshold swaps with SLVT allowed,
# and the bar is back in place before hold repair.
proc repair_setup {args} {
    repair_timing -setup {*}$::repair_setup_options {*}$args
    if {[worst_slack -max] < 0 && $::gated} {
        swap_failing_paths_to_slvt
    } elseif {[worst_slack -max] < 0} {
        unset_dont_use $::slvt_cells
        repair_timing -setup -sequence vt_swap {*}$::repair_setup_options {*}$args
        set_dont_use $::slvt_cells
    }
}

# Parasitics of the routed wires, by the kit's one set of extraction rules,
# which serves every corner. Modes that join later read the file again.
proc extract_stage_parasitics {stage} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::result_dir/$stage.spef
    read_spef $::result_dir/$stage.spef
}

proc save_stage {stage} {
    write_db $::result_dir/$stage.odb
    write_def $::result_dir/$stage.def
}

proc block {} {
    return [ord::get_db_block]
}

proc um {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

# Worst and total negative slack by path group, in ps, for setup (max) or
# hold (min). The timer groups paths by capture clock, and set_max_delay
# bounds and clock gate checks in groups of their own.
proc report_clock_slack {title {delay max}} {
    set check [dict get {max setup min hold} $delay]
    set groups [lmap clock [all_clocks] {get_name $clock}]
    lappend groups {path delay} {gated clock}
    set scenes [list -scenes [lmap scene [get_scenes -modes flow] {get_name $scene}]]
    foreach group $groups {
        if {[catch {find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 {*}$scenes} worst]
            || [llength $worst] == 0} {
            continue
        }
        set wns [get_property [lindex $worst 0] slack]
        set failing [find_timing_paths -path_delay $delay -path_group [list $group] {*}$scenes \
                         -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.01]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        puts [format "%s: %-5s %-11s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
                  $title $check $group $wns $tns [llength $failing]]
    }
}

proc report_design_size {title} {
    set cells 0
    set area 0.0
    set flops 0
    set slvt 0
    set occupied 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set cell_area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
        set occupied [expr {$occupied + $cell_area}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        if {[$master isSequential]} {
            incr flops
        }
    }
    set core [[block] getCoreArea]
    set width [dbu_to_um [$core dx]]
    set height [dbu_to_um [$core dy]]
    set slvt_share [expr {double($slvt) / max($cells, 1)}]
    puts [format "%s: %d cells (%d flops, %.1f%% SLVT), %.0f um2 of cells" \
              $title $cells $flops [expr {100.0 * $slvt_share}] $area]
    if {$slvt_share > $::slvt_cap} {
        error [format "SLVT on %.1f%% of the cells, over the cap of %.0f%%" \
                   [expr {100.0 * $slvt_share}] [expr {100.0 * $::slvt_cap}]]
    }
    puts [format "%s: core %.3f x %.3f um, utilization %.1f%% with taps and macros" \
              $title $width $height [expr {100.0 * $occupied / ($width * $height)}]]
}

# Insertion and skew of the fast trees in functional mode, from the pins, at
# the slow corner. The flow's constraints leave test_mode and scan_en free and
# carry the derates, so this report holds both at their functional values and
# takes the derates off, then puts both back.
proc report_tree_targets {title} {
    puts "$title: functional mode, no derates"
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    report_clock_latency -clocks {clk_dsm clk_bb} -digits 1 {*}$::slow_scene
    report_clock_skew -clocks {clk_dsm clk_bb} -digits 1 {*}$::slow_scene
    unset_case_analysis [get_ports {test_mode scan_en}]
    source [file join $::root constraints/derates.sdc]
}
