# Timing targets that sign-off does not measure, on a layout with clock trees
#
#   TARGETS_DEF=build/pnr/X.def [TARGETS_SPEF=X.spef] [DESIGN_JSON=design.json] \
#     [TARGETS_SDC_DIR=constraints] openroad -exit -no_init scripts/targets_timing.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46}

# Limits in ps, from the specification's targets and the plan's split of the
# insertion at the controller output
set slvt_limit_pct 28.0
set skew_limit 80.0
set insertion_limit 420.0
set controller_limit 130.0
set tree_limit 290.0

# Mean clock arrival at the registers in func mode, in ps
# Release 1.1's figures from the integration notes (Clocks). The chip balances
# the serializer's and the DFE's clocks to them, so every later layout must
# land within the band.
set mean_arrival_published {
    clk_dsm ss 251.7
    clk_dsm ff 151.0
    clk_bb ss 225.0
    clk_bb ff 135.2
}
set mean_arrival_band 15.0

set controllers {clk_bb u_occ_bb clk_dsm u_occ_dsm}
set fifo_syncs {
    u_chan_a.u_fifo.u_sync_wr_gray clk_bb clk_dsm
    u_chan_a.u_fifo.u_sync_rd_gray clk_dsm clk_bb
    u_chan_b.u_fifo.u_sync_wr_gray clk_bb clk_dsm
    u_chan_b.u_fifo.u_sync_rd_gray clk_dsm clk_bb
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set out_dir [file normalize [setting TARGETS_DIR $root/build/checks/targets]]
file mkdir $out_dir

# Mode constraints, constraints/ for releases 1.0 and 1.1 or a grade's folder
set constraints_dir [file normalize [setting TARGETS_SDC_DIR $root/constraints]]

# Results of one session, as figure and error lines
set results {}

proc figure {name value} {
    lappend ::results [list figure $name $value]
}

proc fault {text} {
    lappend ::results [list error $text]
}

proc write_results {file_name} {
    set channel [open $file_name w]
    foreach line $::results {
        puts $channel $line
    }
    close $channel
}

# Layout
# The newest layout in build/pnr whose name says it has its clock trees,
# unless TARGETS_DEF names one.
proc find_layout {} {
    set def_file [setting TARGETS_DEF ""]
    if {$def_file eq ""} {
        set candidates {}
        foreach file_name [glob -nocomplain $::root/build/pnr/*.def] {
            if {[regexp {cts|route|final} [file tail $file_name]]} {
                lappend candidates [list [file mtime $file_name] $file_name]
            }
        }
        if {[llength $candidates] == 0} {
            return ""
        }
        set def_file [lindex [lsort -decreasing -index 0 $candidates] 0 1]
    }
    return [file normalize $def_file]
}

proc read_layout {def_file} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $::macros {
        read_lef $::platform/lef/$macro.lef
    }
    read_def $def_file
}

proc read_corner {corner} {
    set lib_dir $::platform/lib/NLDM
    foreach flavour {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
    }
    # The macros have a typical view only
    foreach macro $::macros {
        read_liberty $lib_dir/$macro.lib
    }
}

# SLVT share
# Taps, fillers and decaps carry no logic and are left out, as are macros.
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        fault "the layout holds no standard cells"
        return
    }
    figure cells $cells
    figure slvt_cells $slvt
    figure slvt_share_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
}

# Arrival of the rising edge of one clock at a pin, in ps
# With upright set, only a rising edge at the clock's source counts.
proc clock_arrival {pin clock min_max {upright 0}} {
    set best ""
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator rise $min_max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            set tag [$path tag]
            if {[string first "(clock prop)" $tag] < 0 || [lindex $tag 3] ne $clock} {
                continue
            }
            if {$upright && [lindex $tag 4] ne "^"} {
                continue
            }
            set arrival [expr {[$path arrival] * 1e12}]
            if {$best eq "" || ($min_max eq "max" && $arrival > $best) || ($min_max eq "min" && $arrival < $best)} {
                set best $arrival
            }
        }
        $iterator finish
    }
    return $best
}

# Arrival of data launched by one clock at a pin, in ps, over both edges
proc data_arrival {pin clock min_max} {
    set best ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set iterator [$vertex path_iterator $edge $min_max]
            while {[$iterator has_next]} {
                set path [$iterator next]
                set tag [$path tag]
                if {[string first "(clock prop)" $tag] >= 0 || [lindex $tag 3] ne $clock} {
                    continue
                }
                set arrival [expr {[$path arrival] * 1e12}]
                if {$best eq "" || ($min_max eq "max" && $arrival > $best) || ($min_max eq "min" && $arrival < $best)} {
                    set best $arrival
                }
            }
            $iterator finish
        }
    }
    return $best
}

# AO22 output gate of a controller
proc controller_output {controller} {
    set gates {}
    foreach separator {. /} {
        foreach cell [get_cells -quiet ${controller}${separator}*] {
            if {[string match AO22* [get_property $cell ref_name]]} {
                lappend gates $cell
            }
        }
    }
    if {[llength $gates] != 1} {
        fault "$controller: [llength $gates] AO22 output gates, expected one"
        return ""
    }
    return [get_pins -of_objects [lindex $gates 0] -filter "direction == output"]
}

# Clock tree behind a pin, through buffers, inverters and clock gates.
# Returns register clock pins, macro clock pins, tree cells and other loads.
proc tree_behind {root_pin} {
    set registers {}
    set macro_pins {}
    set tree_cells 0
    set others {}
    set drivers [list $root_pin]
    while {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            set library_cell [get_lib_cells -of_objects $cell]
            if {[lsearch -exact $::macros $master] >= 0} {
                lappend macro_pins $load
            } elseif {[get_property $load is_register_clock]} {
                lappend registers $load
            } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter] ||
                      [string match ICG* $master]} {
                incr tree_cells
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend drivers $output
                }
            } else {
                lappend others [get_full_name $load]
            }
        }
    }
    return [list $registers $macro_pins $tree_cells $others]
}

# Fast trees in func and capture
proc fast_trees {mode} {
    foreach {clock controller} $::controllers {
        set output [controller_output $controller]
        if {$output eq ""} {
            continue
        }
        lassign [tree_behind $output] registers macro_pins tree_cells others
        if {[llength $registers] == 0} {
            fault "$clock: no registers behind $controller"
            continue
        }
        if {$tree_cells == 0} {
            fault "$clock: no clock tree behind $controller ([llength $registers] registers on one net)"
            continue
        }
        if {[llength $others]} {
            fault "$clock: the tree behind $controller drives other cells, such as [lindex $others 0]"
        }
        set at_output [clock_arrival $output $clock max]
        if {$at_output eq ""} {
            fault "$clock: no clock at the output of $controller in $mode"
            continue
        }
        set latest ""
        set earliest ""
        set unclocked 0
        foreach pin $registers {
            set arrival [clock_arrival $pin $clock max]
            if {$arrival eq ""} {
                incr unclocked
                continue
            }
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
        }
        if {$unclocked} {
            fault "$clock: $unclocked of [llength $registers] registers behind $controller see no $clock in $mode"
            continue
        }
        set insertion $latest
        foreach pin $macro_pins {
            set arrival [clock_arrival $pin $clock max]
            if {$arrival ne "" && $arrival > $insertion} {
                set insertion $arrival
            }
        }
        figure ${clock}_registers [llength $registers]
        figure ${clock}_macro_pins [llength $macro_pins]
        figure ${clock}_tree_cells $tree_cells
        figure ${clock}_controller_ps [format %.1f $at_output]
        figure ${clock}_tree_ps [format %.1f [expr {$insertion - $at_output}]]
        figure ${clock}_insertion_ps [format %.1f $insertion]
        figure ${clock}_skew_ps [format %.1f [expr {$latest - $earliest}]]
    }
}

# Mean arrival of a fast clock at its registers in func
# Each rising-edge register counts with the midpoint of its early and late
# arrival after the clock's rising edge. Macros are left out, and so are cells
# whose outputs carry a clock (clock gates, dividers), because the tree
# treats them as its own cells rather than as sinks. Like the other func
# figures it is timed with the flow's constraints, and on the layouts of
# releases 1.0 and 1.1 it comes within 2 ps of sign-off's own figures.
proc mean_arrival {clock} {
    set edge [expr {[lindex [[lindex [get_clocks $clock] 0] waveform] 0] * 1e12}]
    set total 0.0
    set registers 0
    set unclocked 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::macros} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        set early [clock_arrival $pin $clock min 1]
        set late [clock_arrival $pin $clock max 1]
        if {$early eq "" || $late eq ""} {
            incr unclocked
            continue
        }
        set total [expr {$total + ($early + $late) / 2.0 - $edge}]
        incr registers
    }
    if {$registers == 0} {
        fault "$clock: no rising-edge register sees $clock in func"
        return
    }
    if {$unclocked} {
        fault "$clock: $unclocked rising-edge registers see no rising $clock edge in func"
        return
    }
    figure ${clock}_mean_registers $registers
    figure ${clock}_mean_arrival_ps [format %.1f [expr {$total / $registers}]]
}

# scan_clk into both fast trees in shift, reported without a limit
proc shift_trees {} {
    foreach {clock controller} $::controllers {
        set output [controller_output $controller]
        if {$output eq ""} {
            continue
        }
        lassign [tree_behind $output] registers macro_pins tree_cells others
        set latest ""
        set earliest ""
        foreach pin $registers {
            set arrival [clock_arrival $pin scan_clk max]
            if {$arrival eq ""} {
                fault "$clock tree: [get_full_name $pin] sees no scan_clk in shift"
                return
            }
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
        }
        if {$latest eq ""} {
            fault "$clock tree: no registers behind $controller"
            continue
        }
        figure scan_clk_into_${clock}_ps [format %.1f $latest]
        figure scan_clk_${clock}_skew_ps [format %.1f [expr {$latest - $earliest}]]
    }
}

# clk_ring tree in func, reported without a limit
# Every register clock pin that clk_ring reaches counts.
proc ring_tree {} {
    set latest ""
    set earliest ""
    set registers 0
    foreach pin [all_registers -clock_pins] {
        set arrival [clock_arrival $pin clk_ring max]
        if {$arrival eq ""} {
            continue
        }
        incr registers
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    if {$registers == 0} {
        fault "clk_ring: no register sees clk_ring in func"
        return
    }
    figure clk_ring_registers $registers
    figure clk_ring_insertion_ps [format %.1f $latest]
    figure clk_ring_skew_ps [format %.1f [expr {$latest - $earliest}]]
}

# Gray pointer skew at the first stages of each synchronizer
# The latest bit counts with late data and an early clock, the earliest with
# early data and a late clock.
proc gray_skew {mode} {
    foreach {sync launch capture} $::fifo_syncs {
        set flops {}
        foreach separator {. /} {
            foreach cell [get_cells -quiet ${sync}${separator}stage1*] {
                lappend flops $cell
            }
        }
        if {[llength $flops] != 6} {
            fault "$sync: [llength $flops] first-stage flops, expected 6"
            continue
        }
        set latest ""
        set earliest ""
        foreach cell $flops {
            set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
            set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
            set data_late [data_arrival $data_pin $launch max]
            set data_early [data_arrival $data_pin $launch min]
            set clock_late [clock_arrival $clock_pin $capture max]
            set clock_early [clock_arrival $clock_pin $capture min]
            if {$data_late eq "" || $clock_late eq ""} {
                fault "$sync: no $launch data or no $capture clock at [get_full_name $cell] in $mode"
                set latest ""
                break
            }
            set late [expr {$data_late - $clock_early}]
            set early [expr {$data_early - $clock_late}]
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
        }
        if {$latest eq ""} {
            continue
        }
        set skew [format %.1f [expr {$latest - $earliest}]]
        if {$mode eq "func"} {
            figure ${sync}_skew_ps $skew
        } else {
            figure ${sync}_skew_${mode}_ps $skew
        }
    }
}

# One mode at one corner, in a session of its own
proc run_session {mode corner def_file dsm_ps bb_ps} {
    read_corner $corner
    read_layout $def_file
    set sdc_file $::constraints_dir/$mode.sdc
    # In func.sdc test_mode is held at 0, which makes each controller's clock
    # gate enable a constant 1, and OpenSTA then passes no rising edge through
    # the gate. The flow's constraints leave the test pins free and time the
    # same cells and wires, so func is measured from them.
    if {$mode eq "func"} {
        set sdc_file $::constraints_dir/flow.sdc
    }
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    # In shift.sdc scan_en is held at 1, and OpenSTA passes no rising edge
    # through a clock gate whose test enable is a constant 1. The project's
    # gates of release 1.4 are therefore timed with the test enable at 0 and
    # the functional enable free, which times the same cells and wires.
    if {$mode eq "shift"} {
        set gates [get_cells -quiet -hierarchical *.u_gate_*.u_icg]
        if {[llength $gates]} {
            set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
            figure shift_gates_timed_open [llength $gates]
        }
    }

    # Periods against the configuration
    # A configuration at other clocks needs the constraints of its own grade,
    # or every figure here would be timed at the wrong periods.
    foreach {clock configured} [list clk_dsm $dsm_ps clk_bb $bb_ps] {
        set sdc_clock [get_clocks -quiet $clock]
        if {$sdc_clock eq ""} {
            lappend ::results [list period "[file tail $sdc_file] creates no $clock"]
            continue
        }
        set sdc_ps [format %.1f [get_property $sdc_clock period]]
        if {$sdc_ps != $configured} {
            set text "[file tail [file dirname $sdc_file]]/[file tail $sdc_file] times $clock at $sdc_ps ps,"
            append text " the configuration gives $configured ps"
            lappend ::results [list period $text]
        }
    }

    set spef_file [setting TARGETS_SPEF ""]
    if {$spef_file ne ""} {
        read_spef $spef_file
        figure parasitics extracted
    } else {
        source $::platform/setRC.tcl
        estimate_parasitics -placement
        figure parasitics placement_estimate
    }
    sta::find_timing_cmd 1

    if {$mode eq "shift"} {
        shift_trees
    } else {
        fast_trees $mode
    }
    if {$mode eq "func"} {
        ring_tree
        foreach {clock controller} $::controllers {
            mean_arrival $clock
        }
    }
    # In capture the pointers do not cross, so the figure there is for
    # information. It reads the same wires when func mode cannot be timed.
    if {$mode ne "shift"} {
        gray_skew $mode
    }
}

# Checks against the limits, over every session
set checks {
    slvt_share_pct            slvt_limit_pct
    clk_bb_controller_ps      controller_limit
    clk_bb_tree_ps            tree_limit
    clk_bb_insertion_ps       insertion_limit
    clk_bb_skew_ps            skew_limit
    clk_dsm_controller_ps     controller_limit
    clk_dsm_tree_ps           tree_limit
    clk_dsm_insertion_ps      insertion_limit
    clk_dsm_skew_ps           skew_limit
    u_chan_a.u_fifo.u_sync_wr_gray_skew_ps gray_skew_limit
    u_chan_a.u_fifo.u_sync_rd_gray_skew_ps gray_skew_limit
    u_chan_b.u_fifo.u_sync_wr_gray_skew_ps gray_skew_limit
    u_chan_b.u_fifo.u_sync_rd_gray_skew_ps gray_skew_limit
}

# TT in func mode only, for the integration notes
set sessions {
    func ss  func tt  func ff  capture ss  capture ff  shift ss  shift ff
}

# Every figure that a session must give
proc expected_figures {mode} {
    if {$mode eq "shift"} {
        return {scan_clk_into_clk_bb_ps scan_clk_into_clk_dsm_ps}
    }
    set figures {clk_bb_insertion_ps clk_dsm_insertion_ps}
    if {$mode eq "func"} {
        lappend figures u_chan_a.u_fifo.u_sync_wr_gray_skew_ps u_chan_b.u_fifo.u_sync_rd_gray_skew_ps \
            clk_ring_insertion_ps clk_bb_mean_arrival_ps clk_dsm_mean_arrival_ps
    }
    return $figures
}

proc main {} {
    # A session started by this script for one mode and corner
    if {[setting TARGETS_SESSION ""] ne ""} {
        lassign [split $::env(TARGETS_SESSION) ,] mode corner def_file result_file dsm_ps bb_ps
        if {[catch {run_session $mode [string toupper $corner] $def_file $dsm_ps $bb_ps} message]} {
            fault "$mode $corner: $message"
        }
        write_results $result_file
        return 0
    }

    # Configured periods
    # One clk_dsm period bounds the Gray pointer skew.
    set design_json [setting DESIGN_JSON $::root/design.json]
    set reader {
import sys
sys.path.insert(0, sys.argv[1])
import clock_periods
try:
    print(*clock_periods.read(sys.argv[2]))
except clock_periods.PeriodError as error:
    sys.exit(str(error))
}
    if {[catch {exec python3 -c $reader $::root/tests $design_json 2>@1} periods]} {
        puts "TARGETS FAIL: [lindex [split $periods \n] 0]"
        return 1
    }
    lassign $periods dsm_ns bb_ns
    set ::gray_skew_limit [format %.1f [expr {1000.0 * $dsm_ns}]]
    set bb_ps [format %.1f [expr {1000.0 * $bb_ns}]]

    foreach mode {flow capture shift} {
        if {![file exists $::constraints_dir/$mode.sdc]} {
            puts "TARGETS FAIL: no $mode.sdc in $::constraints_dir"
            return 1
        }
    }
    puts "constraints $::constraints_dir"
    set ::env(TARGETS_SDC_DIR) $::constraints_dir

    set def_file [find_layout]
    if {$def_file eq "" || ![file exists $def_file]} {
        puts "TARGETS FAIL: no layout with clock trees (set TARGETS_DEF or place one in build/pnr)"
        return 1
    }
    puts "layout $def_file"

    # Every session reads the same copy, even if the flow writes the layout anew
    set layout_copy $::out_dir/layout.def
    file copy -force $def_file $layout_copy

    read_layout $layout_copy
    slvt_share
    set all [list [list - - $::results]]
    set ::results {}

    foreach {mode corner} $::sessions {
        set result_file $::out_dir/$mode.$corner.txt
        set log_file $::out_dir/$mode.$corner.log
        file delete -force $result_file
        set ::env(TARGETS_SESSION) "$mode,$corner,$layout_copy,$result_file,$::gray_skew_limit,$bb_ps"
        set status [catch {exec [info nameofexecutable] -threads 4 -exit -no_init $::script > $log_file 2>@1}]
        unset ::env(TARGETS_SESSION)
        if {![file exists $result_file]} {
            lappend all [list $mode $corner [list [list error "$mode $corner: the session ended without results, see $log_file"]]]
            continue
        }
        set channel [open $result_file]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        set session {}
        foreach line $lines {
            if {$line ne ""} {
                lappend session $line
            }
        }
        foreach name [expected_figures $mode] {
            if {[lsearch -index 1 -exact $session $name] < 0 && [lsearch -index 0 $session error] < 0} {
                lappend session [list error "$mode $corner: no figure $name"]
            }
        }
        lappend all [list $mode $corner $session]
    }

    # Bands of the mean arrivals, at func's corners
    set bands {}
    foreach {clock corner published} $::mean_arrival_published {
        dict set bands ${clock}_mean_arrival_ps,$corner \
            [list [expr {$published - $::mean_arrival_band}] [expr {$published + $::mean_arrival_band}]]
    }

    # Report
    # Every session finds the same period mismatch, so each is listed once.
    set failures 0
    set mismatches {}
    set report [open $::out_dir/targets.txt w]
    set header [format "%-48s %-8s %-7s %10s %13s  %s" figure mode corner value limit result]
    puts $header
    puts $report $header
    foreach entry $all {
        lassign $entry mode corner session
        foreach line $session {
            lassign $line kind name value
            if {$kind eq "period"} {
                if {$name ni $mismatches} {
                    lappend mismatches $name
                }
                continue
            }
            if {$kind eq "error"} {
                set text "ERROR $name"
                incr failures
            } else {
                set limit ""
                set result ""
                set index [lsearch -exact $::checks $name]
                if {$index >= 0 && $index % 2 == 0} {
                    set limit [set ::[lindex $::checks [expr {$index + 1}]]]
                    if {$value <= $limit} {
                        set result pass
                    } else {
                        set result FAIL
                        incr failures
                    }
                } elseif {$mode eq "func" && [dict exists $bands $name,$corner]} {
                    lassign [dict get $bands $name,$corner] low high
                    set limit [format "%.1f..%.1f" $low $high]
                    if {$value >= $low && $value <= $high} {
                        set result pass
                    } else {
                        set result FAIL
                        incr failures
                    }
                }
                set text [format "%-48s %-8s %-7s %10s %13s  %s" $name $mode $corner $value $limit $result]
            }
            puts $text
            puts $report $text
        }
    }
    foreach text $mismatches {
        puts "ERROR period: $text"
        puts $report "ERROR period: $text"
        incr failures
    }
    close $report
    if {$failures} {
        puts "TARGETS FAIL: $failures of the timing targets failed or could not be measured ([file tail $def_file])"
        return 1
    }
    puts "TARGETS PASS: periods, SLVT share, fast trees, mean arrivals, scan_clk latency and Gray pointer skew\
        ([file tail $def_file])"
    return 0
}

exit [main]
