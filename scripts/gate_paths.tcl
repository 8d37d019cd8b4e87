# Worst enable paths of the clock gates, setup at SS and hold at FF, on the routed layout
#
#   GATE_DEF=build/gated/pnr/final.def GATE_SPEF=build/gated/pnr/final.spef \
#     GATE_SDC_DIR=constraints/g12 openroad -exit -no_init scripts/gate_paths.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46}
set def_file $::env(GATE_DEF)
set spef_file $::env(GATE_SPEF)
set sdc_dir $::env(GATE_SDC_DIR)
set corner $::env(GATE_CORNER)
set mode $::env(GATE_MODE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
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
read_def $def_file
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# Enables of the project's gates
set gates [get_cells -quiet *.u_gate_*.u_icg]
if {[llength $gates] == 0} {
    puts "GATES FAIL: no clock gate *.u_gate_*.u_icg in $def_file"
    exit 1
}
set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -to $enables -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    puts "GATES FAIL: no timed path to the enables of [llength $gates] gates in $mode at $corner"
    exit 1
}
set path [lindex $paths 0]
set pin [get_full_name [get_property $path endpoint]]
puts [format "GATES %s %s %s: worst enable slack %.1f ps at %s, from %s, over %d gates" $mode $corner \
          [dict get {max setup min hold} $delay] [get_property $path slack] $pin \
          [get_full_name [get_property $path startpoint]] [llength $gates]]
report_checks -path_delay $delay -to $enables -format full_clock_expanded -digits 1

# Every enable comes from registers of its gate's own clock
set crossings 0
foreach pin $enables {
    foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 20 -endpoint_path_count 20] {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
            puts "GATES crossing: [get_full_name $pin] from [get_full_name [get_property $path startpoint]] ([get_name $launch] to [get_name $capture])"
            incr crossings
        }
    }
}
puts "GATES $mode $corner: $crossings enable paths from another clock"
if {$crossings} {
    exit 1
}
