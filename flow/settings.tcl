# Layout settings for rueda_dtx, by stage

set design rueda_dtx
set root [file normalize [file join [file dirname [info script]] ..]]

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs and results
set netlist [setting_from_env PNR_NETLIST $root/build/syn/rueda_dtx.v]
set sdc_file [setting_from_env PNR_SDC $root/constraints/flow.sdc]
# Sign-off modes' constraints, which join the flow's for hold repair and the
# reports: constraints/ for releases 1.0 and 1.1, a grade's own folder for it
set constraint_dir [setting_from_env PNR_CONSTRAINTS $root/constraints]
set result_dir [setting_from_env PNR_DIR $root/build/pnr]
set threads 4

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set flavours {R L SL}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
# SLVT is capped at 28% of the cells. Synthesis spends it on the modulator
# loops, and only setup repair may add more, on the paths that fail. Repairs
# of slew, load and hold take RVT and LVT only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* *_ASAP7_75t_SL}
set slvt_cells {*_ASAP7_75t_SL}
set slvt_cap 0.28

# Timing corners
# Placement times setup at the slow corner alone. From the clock tree on,
# hold is repaired at the fast corner too.
set timing_corners {SS}
set hold_corners {SS FF}

# Floorplan
# The die is 1.6:1 with its long sides north and south, and the core inside
# it is sized for this share of standard cells plus macros at synthesis. The
# core height is a multiple of 2.16 um (rows of 0.27 and M4 tracks of 0.048,
# so macro pins land on tracks) and every width a multiple of 1.728 um (sites
# of 0.054 and three M7 tracks of 0.064). core_size and die_size fix the
# outline that the 23-tap synthesis gave (10,044 um2 of cells and 7,247 um2 of
# macros, 52.0%), so that later netlists keep the floorplan. The core is
# centred in the die. The north and south margins are the smallest, 2.16 um,
# which keeps the grid's lower layers off the die edge, where they would
# become supply pins; the east and west margins of 4.32 um make up the die's
# aspect.
set core_utilization 0.52
set core_size {229.824 144.720}
set die_size {238.464 149.040}
set aspect_ratio 1.6
set height_step 2.160
set width_step 1.728
set core_margin 2.160
set baseband_share 0.55
set macro_channel 8.0
set controller_width 8.0
set controller_height 4.32
set macro_halo 2.0
set mouth_depth 6.0
set min_row_width 14.0
set tap_distance 25.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
# A grade that drops into a released block's place takes that block's pins
# from a table instead of placing them.
set pin_reference ""

# Reserved M7 tracks
# The chip routes over the block on the first M7 track of the die and every
# third one after it.
set m7_reserve_every 3
set m7_width 0.032

# Power grid
# Widths and pitches in um, derived in the plan document from the 3% drop
# budget per rail. The macro grids take half the core M5 pitch over the SRAMs
# and a quarter over the register files.
set rail_width 0.018
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 5.400
set m5_offset 0.300
set macro_m5_pitch 2.160
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 2.700
set m6_offset 0.513
set m9_width 1.600
set m9_spacing 1.000
set m9_pitch 10.800
set m9_offset 5.400
set stack_every 10

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Placement
set place_density 0.62

# Spare cells
# Releases 1.0 and 1.1 have none. A grade that carries them sets this to 1,
# and flow/spares.tcl places them after global placement. PNR_SPARE_CELLS
# overrides both, for a layout without them.
set spare_cells [setting_from_env PNR_SPARE_CELLS 0]
set wire_rc_layer_signal M3
set wire_rc_layer_clock M5

# Clock tree
# LVT buffers, which the tree may spend from the SLVT-free budget, and skew in
# ps with room below the 80 ps target for routing.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 50
set cts_extra_args {}
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_reach 15.0
set hold_margin 10

# Sign-off modes for hold repair
# Capture mode stays out. The constraints pick each port's reference pin among
# the registers' clock pins, and in the router's sessions the SRAM clock pins
# count too, which in capture mode asked for 260 ps of hold that sign-off
# does not see.
set signoff_modes {func shift}

# Global routing
# The supply straps take a quarter of M6 already, so M6 keeps a smaller reserve.
set routing_adjustment 0.25
set m6_routing_adjustment 0.15

# Detailed routing and fill
# Fillers go in ahead of the router, so that it sees the decaps' M1. The
# filler placer matches each gap's threshold implant, so every flavour is named.
set route_iterations 64
set filler_cells {}
foreach flavour $flavours {
    foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${filler}_ASAP7_75t_$flavour
    }
}
set rc_rules $platform_dir/rcx_patterns.rules

# GDS
# The SRAM and register file masters have no layout in the kit and stay empty
# cells in the GDS.
set klayout_tech $platform_dir/KLayout/asap7.lyt
set gds_files [lmap flavour $flavours {string cat $platform_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds}]
set gds_allow_empty {^fake}

# ECO
# Slack in ps below which the routed design is repaired
set eco_setup_margin [setting_from_env PNR_ECO_SETUP_MARGIN 0]
set eco_hold_margin [setting_from_env PNR_ECO_HOLD_MARGIN 0]

# Setup repair
# "all" lets the repair size every cell for slack and area before detailed
# routing, "failing" only the cells of the failing paths. Releases 1.0 to 1.3
# use the first.
set setup_repair_scope all

# Leakage recovery after the ECO, threshold voltage back by slack. Releases
# 1.0 and 1.1 leave it off.
set leakage_recovery 0

# Scan
set scan_chains 16
set scan_balance 0.10
set scan_twin {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_excluded {u_occ_bb u_occ_dsm}
set functional_clocks {clk_dsm clk_bb clk_ring}
set sync_first_stage {(^|[./])u_sync_[^./]+[./]stage1}

# Registers that launch a clock-domain crossing
# The last flop of a chain also drives scan_out, which the crossing analysis
# takes as one more destination in func mode, so no chain ends on one of
# these. The names follow the crossings of the sign-off configuration.
set crossing_launch {(^|[./])(u_fifo[./](write_gray|read_gray|write_active|read_active|wr_overflow|rd_underflow)|u_bb_ctrl[./](command_ack|load_request|running|load_a2?|load_start|command_readback)|u_dsm_ctrl[./](load_ack|status_request|status_report)|u_node[./](dsm_status_ack|enable|staging[^./]*)|u_plan[./](command_[^./]*|active_word[^./]*)|u_reset_hub[./](busy|request_bb|request_dsm|u_sync_busy_(bb|dsm)[./]stage2))([^A-Za-z0-9_]|$)}

# Speed grade
# A faster grade of the block is laid out with these settings and then its
# own file, flow/grade_NAME.tcl, which changes only what the grade needs.
set grade [setting_from_env PNR_GRADE ""]
if {$grade ne ""} {
    source [file join $root flow grade_$grade.tcl]
}

# Clock gating
# Release 1.4 is the 1.2 GHz grade with clock gates, and adds its own settings.
set gated [setting_from_env PNR_GATED 0]
if {$gated} {
    source [file join $root flow gated.tcl]
}
