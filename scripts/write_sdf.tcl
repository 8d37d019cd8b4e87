# SDF of the routed netlist at one corner, from the layout's extracted parasitics
#
#   SDF_CORNER=SS SDF_NETLIST=build/pnr/final.v SDF_SPEF=build/pnr/final.spef \
#     SDF_FILE=X.sdf [TARGETS_SDC_DIR=constraints] sta -threads 4 -no_init -exit scripts/write_sdf.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach name {SDF_CORNER SDF_NETLIST SDF_SPEF SDF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SDF FAIL: $name is not set"
        exit 1
    }
}
set corner [string toupper $::env(SDF_CORNER)]

# Flow constraints of the configuration, constraints/ or a grade's folder
set constraints_dir $root/constraints
if {[info exists ::env(TARGETS_SDC_DIR)] && $::env(TARGETS_SDC_DIR) ne ""} {
    set constraints_dir [file normalize $::env(TARGETS_SDC_DIR)]
}
set sdc_file $constraints_dir/flow.sdc

foreach file_name [list $::env(SDF_NETLIST) $::env(SDF_SPEF) $sdc_file] {
    if {![file exists $file_name]} {
        puts "SDF FAIL: no file $file_name"
        exit 1
    }
}

# Liberty of every flavour at the corner
# The macros have a typical view only.
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(SDF_NETLIST)
link_design rueda_dtx

# Constraints
# The flow's constraints leave test_mode and scan_en free, so the arcs of both
# sides of the controllers' output gates get delays and slews. Clocks are
# propagated, or the tree's cells would see the ideal clock's zero slew.
read_sdc $sdc_file
foreach clock {clk_dsm clk_bb} {
    puts [format "%s period in %s: %.1f ps" $clock [file tail $constraints_dir]/flow.sdc [get_property [get_clocks $clock] period]]
}
set_propagated_clock [all_clocks]

read_spef $::env(SDF_SPEF)
report_parasitic_annotation

# Clock slew at the scan flops
# The runt limits are the flops' minimum pulse width at a slew of 80 ps, so a
# layout with slower clock pins needs new limits first.
set slew_limit 80.0
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    if {![string match SDFH* [get_property [$pin instance] ref_name]]} {
        continue
    }
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts [format "worst clock slew at a scan flop: %.1f ps at %s" $worst_slew $worst_pin]
if {$worst_slew == 0.0 || $worst_slew > $slew_limit} {
    puts [format "SDF FAIL: clock slew of %.1f ps at the scan flops, limit %.0f ps" $worst_slew $slew_limit]
    exit 1
}

# The derates of the constraints act on paths, not on arc delays, so the SDF
# holds the corner's own delays.
write_sdf -divider . -digits 3 -no_timestamp $::env(SDF_FILE)
puts "SDF PASS: $corner, [file tail $::env(SDF_NETLIST)] with [file tail $::env(SDF_SPEF)]"
