# Power grid and pins

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_stage 1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# 3 mW for each of the 14 macros and about 20 mW of logic at 0.7 V draw
# 89 mA on each rail, and 3% of the supply allows 21 mV of drop. The rails and
# core straps lose well under a millivolt to the logic, so the widths follow
# the kit's own grid and the drop gathers over the macros. The M9 straps are
# the block's supply pins.
#
# Sign-off's power run puts 95 mW on the block, because the macros' own
# Liberty power comes on top of the 3 mW each. With M6 and M8 straps every
# 5.4 um its drop reached 1.7% at the FIFO register files, over the block's
# share of 1.5%, and most of it lay in the M5 to M6 vias there. A pitch of
# 2.7 um halved the drop in our grid analysis, at either offset we tried.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V8 arrays fail sign-off, so their cuts are spread to 114 nm.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# Extra M5 straps over each macro pick up its M4 supply pins. The grid's halo
# is narrower than the row halo, so the rails beside a macro still reach a
# core strap.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} -orient {R0 MY} -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The register files draw an SRAM's current through a sixth of its area and
# are the grid's hot spots, so their straps are twice as dense.
define_pdn_grid -name register_files -macro -cells fakeregfile_32x46 -orient {R0 MY} -halo 1.0
add_pdn_stripe -grid register_files -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$macro_m5_pitch / 2}] -offset $m5_offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# M6 to M8 landings
# The M8 straps run over the M6 straps, both east-west, so pdngen sees no
# crossing to join and would put its arrays on the reserved M7 tracks anyway.
# Each stack is one M7 landing, one track wide, on the first free track of
# every stack_every-th group of three, with single V6 and V7 cuts 80 nm apart
# to keep the deck's cut spacing.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7_tracks [[[block] findTrackGrid $m7] getGridX]
set landing_tracks {}
for {set index 1} {$index < [llength $m7_tracks]} {incr index [expr {$m7_reserve_every * $stack_every}]} {
    lappend landing_tracks [lindex $m7_tracks $index]
}
set half_width [expr {[um $m7_width] / 2}]
set enclosure [um 0.027]
set cut_pitch [um 0.080]

foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set lower {}
    set upper {}
    foreach swire_any [$net getSWires] {
        foreach box [$swire_any getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {$layer eq $m6} {
                lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq $m8} {
                lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set stacks 0
    foreach top $upper {
        lassign $top tx1 ty1 tx2 ty2
        foreach bottom $lower {
            lassign $bottom bx1 by1 bx2 by2
            set y1 [expr {max($ty1, $by1)}]
            set y2 [expr {min($ty2, $by2)}]
            set x1 [expr {max($tx1, $bx1) + $enclosure}]
            set x2 [expr {min($tx2, $bx2) - $enclosure}]
            if {$y2 - $y1 < 2 * $enclosure || $x2 <= $x1} {
                continue
            }
            set cuts [expr {($y2 - $y1 - 2 * $enclosure) / $cut_pitch + 1}]
            set first [expr {($y1 + $y2 - ($cuts - 1) * $cut_pitch) / 2}]
            foreach x $landing_tracks {
                if {$x < $x1 || $x > $x2} {
                    continue
                }
                odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] $y1 [expr {$x + $half_width}] $y2 STRIPE
                for {set cut 0} {$cut < $cuts} {incr cut} {
                    set y [expr {$first + $cut * $cut_pitch}]
                    odb::dbSBox_create $swire $via67 $x $y STRIPE
                    odb::dbSBox_create $swire $via78 $x $y STRIPE
                }
                incr stacks
            }
        }
    }
    puts "Power grid: $stacks M6-M8 stacks on $net_name"
}

# Grid checks
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# Pins
# The pins are placed once the grid exists, because the pin placer skips the
# slots under supply wires and pdngen does not cut straps around pins. Each
# clock and reset sits at the middle of its edge, channel A's ports in the north
# half and B's in the south half, and west pins stay clear of the macro bands.
set core [[block] getCoreArea]
set left_x [dbu_to_um [$core xMin]]
set bottom_y [dbu_to_um [$core yMin]]
set width [dbu_to_um [$core dx]]
set height [dbu_to_um [$core dy]]
set middle [expr {$bottom_y + $height / 2}]
set top_y [expr {$bottom_y + $height}]
set boundary_x [expr {$left_x + $width * $baseband_share}]
set band_depth 0.0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
        set band_depth [expr {max($band_depth, [dbu_to_um [[$inst getBBox] dy]])}]
    }
}
set band_edge [expr {$band_depth + $macro_halo}]
set pin_groups [list \
    [get_ports {clk_bb rst_bb_n}]     left:[expr {$middle - 2}]-[expr {$middle + 2}] \
    [get_ports {dfe_a_*}]             left:[expr {$middle + 3}]-[expr {$top_y - $band_edge}] \
    [get_ports {dfe_b_*}]             left:[expr {$bottom_y + $band_edge}]-[expr {$middle - 3}] \
    [get_ports {clk_dsm rst_dsm_n}]   right:[expr {$middle - 2}]-[expr {$middle + 2}] \
    [get_ports {pulse_a*}]            right:[expr {$middle + 3}]-[expr {$top_y - 3}] \
    [get_ports {pulse_b*}]            right:[expr {$bottom_y + 3}]-[expr {$middle - 3}] \
    [get_ports {clk_ring rst_ring_n ring_* scan_* test_mode}] \
        top:[expr {$boundary_x + 8}]-[expr {$left_x + $width - 3}]]
set constrained 0
foreach {ports region} $pin_groups {
    set_io_pin_constraint -pin_names $ports -region $region
    incr constrained [llength $ports]
}
set signal_ports 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$constrained != $signal_ports} {
    error "pin constraints cover $constrained of $signal_ports ports"
}
if {$pin_reference eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    source [file join $root flow reference_pins.tcl]
}

save_stage 2_pdn
