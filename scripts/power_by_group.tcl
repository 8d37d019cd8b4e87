# Power by cell group of a layout at one corner, without activity files
#
#   POWER_DEF=build/g12/pnr/final.def POWER_CORNER=SS openroad -no_splash -exit scripts/power_by_group.tcl
#
# Leakage does not depend on activity, so the leakage column compares two
# layouts of one netlist, such as before and after a threshold swap. The other
# columns take the timer's default activity and are no power figure.

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46}
foreach name {POWER_DEF POWER_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "power_by_group: $name is not set"
        exit 1
    }
}
set corner [string toupper $::env(POWER_CORNER)]

foreach flavour {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(POWER_DEF)
report_power
