# Failing endpoints of a routed layout, by class, for one mode and corner
#
#   CLASSES_DEF=X.def CLASSES_SPEF=X.spef CLASSES_SDC=constraints/g12/shift.sdc \
#   CLASSES_CORNER=SS CLASSES_OUT=out.tsv openroad -exit -no_init scripts/endpoint_classes.tcl
#
# Writes one line for each failing setup or hold endpoint (check, slack in ps,
# class, startpoint, endpoint) and a closing line "done N", so that a session
# that stopped early is seen. In func mode pass the flow's constraints, which
# time the same cells and wires: with test_mode held at 0 the controllers'
# clock gates pass no rising edge in this timer.

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46}

foreach name {CLASSES_DEF CLASSES_SPEF CLASSES_SDC CLASSES_CORNER CLASSES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "endpoint_classes: $name is not set"
        exit 1
    }
}
set corner [string toupper $::env(CLASSES_CORNER)]

# Libraries of the corner; the macros have a typical view only
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CLASSES_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLASSES_SPEF)

# Class of a path, from its endpoint and startpoint names. The order matters:
# ports first, then the controllers, then the units of a channel.
proc path_class {start end} {
    if {[regexp {^pulse_} $end]} { return "pulse outputs" }
    if {[regexp {^dfe_} $start]} { return "DFE inputs" }
    if {[regexp {^(scan_|ring_|rst_|test_mode)} $start] || [regexp {^(scan_|ring_)} $end]} { return "other ports" }
    if {[regexp {u_occ_} $end]} { return "controllers" }
    if {[regexp {u_sync_(wr|rd)_gray} $end]} { return "FIFO and Gray synchronizers" }
    if {[regexp {u_sync_|u_rst_} $end]} { return "other synchronizers and resets" }
    if {[regexp {(u_chan_[ab])[./]u_dsm4_} $end all chan]} { return "fourth-order loops" }
    if {[regexp {(u_chan_[ab])[./]u_dsm2_} $end all chan]} { return "second-order loops" }
    if {[regexp {u_out[./]} $end]} { return "quarter-rate mixer" }
    if {[regexp {u_interp[./]} $end]} { return "interpolator" }
    if {[regexp {u_(nco|mixer)[./]} $end]} { return "NCO and mixer" }
    if {[regexp {u_fifo[./]} $end]} { return "FIFO" }
    if {[regexp {u_(align|dfe|playback)[./]} $end]} { return "input, playback and alignment" }
    if {[regexp {u_(bb_ctrl|dsm_ctrl|plan|node)[./]} $end]} { return "channel control and ring node" }
    if {[regexp {u_reset_hub} $end]} { return "reset hub" }
    return "other"
}

set out [open $::env(CLASSES_OUT) w]
set count 0
foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0.0]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        puts $out [format "%s\t%.1f\t%s\t%s\t%s" $check $slack [path_class $start $end] $start $end]
        incr count
    }
}
puts $out "done $count"
close $out
