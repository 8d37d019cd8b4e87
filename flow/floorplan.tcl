# Floorplan: outline, macro bands, reserved M7 tracks and taps

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_lefs
read_libs
read_verilog $netlist
link_design $design

# Core size from the netlist
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macro_insts $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set height [expr {round(sqrt($core_area / $aspect_ratio) / $height_step) * $height_step}]
set width [expr {round($height * $aspect_ratio / $width_step) * $width_step}]
if {[llength $core_size] == 2} {
    lassign $core_size width height
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $macro_area $width $height \
          [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Die and core margins
# Without a fixed die the core gets the smallest margin all round.
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
}
set margin_x [expr {($die_width - $width) / 2}]
set margin_y [expr {($die_height - $height) / 2}]
if {$margin_x < $core_margin - 1e-6 || $margin_y < $core_margin - 1e-6} {
    error "core $width x $height um does not fit in die $die_width x $die_height um with $core_margin um margins"
}
puts [format "Floorplan: die %.3f x %.3f um, aspect %.3f, margins %.3f um east and west, %.3f um north and south" \
          $die_width $die_height [expr {$die_width / $die_height}] $margin_x $margin_y]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site $site \
    -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro bands
# Each channel's six tables stand along its own edge, A north and B south,
# from the west edge. Pins are on the left edge of the masters, so each pair is
# an MY macro and an R0 macro whose pin edges face a shared channel, and the
# pairs abut back to back.
proc find_macro {master path} {
    set pattern "^[string map {/ {[./]}} $path]\[./\]"
    set found {}
    foreach inst $::macro_insts {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master under $path, found [llength $found]"
    }
    return [lindex $found 0]
}

set band {
    u_playback/u_play_ram0 fakeram_256x64  MY
    u_playback/u_play_ram1 fakeram_256x64  R0
    u_playback/u_play_ram2 fakeram_256x64  MY
    u_playback/u_play_ram3 fakeram_256x64  R0
    u_nco/u_sine_ram       fakeram7_256x32 MY
    u_plan/u_plan_ram      fakeram7_128x64 R0
}
set band_depth 0.0
foreach {channel edge} {u_chan_a north u_chan_b south} {
    set x $margin_x
    foreach {path master orient} $band {
        set inst [find_macro $master $channel/$path]
        set macro_width [dbu_to_um [[$inst getMaster] getWidth]]
        set macro_height [dbu_to_um [[$inst getMaster] getHeight]]
        set band_depth [expr {max($band_depth, $macro_height)}]
        set y [expr {$edge eq "north" ? $margin_y + $height - $macro_height : $margin_y}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM

        # Soft blockage over the channel's mouth
        # The mouth opens at the inner end of the shorter macro of the pair.
        # Global placement would otherwise crowd it with cells that the
        # channel's wires must pass.
        if {$orient eq "MY"} {
            set pair_height $macro_height
            set channel_x $x
        } else {
            set mouth_y [expr {min($pair_height, $macro_height)}]
            set left [expr {$channel_x - $macro_halo}]
            set right [expr {$x + $macro_halo}]
            if {$edge eq "north"} {
                set top [expr {$margin_y + $height - $mouth_y}]
                set region [list $left [expr {$top - $mouth_depth}] $right $top]
            } else {
                set bottom [expr {$margin_y + $mouth_y}]
                set region [list $left $bottom $right [expr {$bottom + $mouth_depth}]]
            }
            create_blockage -region $region -soft
        }

        set x [expr {$x + $macro_width}]
        if {$orient eq "MY"} {
            set channel_x $x
            set x [expr {$x + $macro_channel}]
        }
    }
}

# FIFO register files
# Each sits on the boundary between the clk_bb and clk_dsm regions, centred in
# its channel's half of the middle band, pins facing the write side.
set boundary_x [expr {$margin_x + $width * $baseband_share}]
foreach {channel edge} {u_chan_a north u_chan_b south} {
    set inst [find_macro fakeregfile_32x46 $channel/u_fifo/u_fifo_ram]
    set macro_width [dbu_to_um [[$inst getMaster] getWidth]]
    set macro_height [dbu_to_um [[$inst getMaster] getHeight]]
    set centre [expr {($height / 2 + $height - $band_depth - $macro_halo) / 2}]
    if {$edge eq "south"} {
        set centre [expr {$height - $centre}]
    }
    set y [expr {round(($margin_y + $centre - $macro_height / 2) / 0.048) * 0.048}]
    set x [expr {round(($boundary_x - $macro_width / 2) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Clock controllers
# Each controller stands against its own clock pin at the middle of its edge.
# Left to global placement, both went next to the scan_clk pin on the north
# edge, and the functional clocks took 135 to 141 ps to reach the controller
# outputs. Only the named cells join the region, and the controllers' other
# gates follow them.
foreach {controller edge} {u_occ_bb west u_occ_dsm east} {
    set left [expr {$edge eq "west" ? $margin_x : $margin_x + $width - $controller_width}]
    set bottom [expr {$margin_y + $height / 2 - $controller_height / 2}]
    set region [odb::dbRegion_create [block] $controller]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $left] [um $bottom] [um [expr {$left + $controller_width}]] \
        [um [expr {$bottom + $controller_height}]]
    set group [odb::dbGroup_create $region $controller]
    set members 0
    foreach inst [[block] getInsts] {
        if {[regexp "^$controller\[./\]" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "Floorplan: %s in (%.3f %.3f) (%.3f %.3f), %d cells" $controller $left $bottom \
              [expr {$left + $controller_width}] [expr {$bottom + $controller_height}] $members]
}

foreach inst $macro_insts {
    set box [$inst getBBox]
    puts [format "Floorplan: %-42s %-17s %-3s (%.3f %.3f) (%.3f %.3f)" [$inst getName] \
              [[$inst getMaster] getName] [$inst getOrient] \
              [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

# Reserved M7 tracks
# Every third M7 track from the first one of the die's grid belongs to the chip.
# An obstruction of one wire width over the whole height keeps block wires,
# vias and supply shapes off it.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[[block] findTrackGrid $m7] getGridX]
set half_width [expr {[um $m7_width] / 2}]
set reserved 0
for {set index 0} {$index < [llength $m7_tracks]} {incr index $m7_reserve_every} {
    set x [lindex $m7_tracks $index]
    odb::dbObstruction_create [block] $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] [um $die_height]
    incr reserved
}
puts "Floorplan: $reserved of [llength $m7_tracks] M7 tracks reserved"

# Taps
# Rows are cut around the macros with the halo, and pieces under the minimum
# width (the macro pair channels) are dropped, since taps never land there.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

report_design_size Floorplan
save_stage 1_floorplan
