# Hold the block's abstract LEF to the final netlist, the pin edges and the M7 reservation

source [file join [file dirname [info script]] .. flow common.tcl]

set lef_file [setting_from_env HANDOFF_LEF $root/build/handoff/$design.lef]
set netlist [setting_from_env HANDOFF_NETLIST $root/build/handoff/$design.v]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc finish {summary} {
    if {[llength $::failures] > 0} {
        foreach message $::failures {
            puts "abstract: $message"
        }
        puts "FAIL abstract: [llength $::failures] faults in $::lef_file"
        exit 1
    }
    puts "PASS abstract: $summary"
    exit 0
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

read_lefs
if {[catch {read_lef $lef_file} message]} {
    fail "the abstract does not read: $message"
    finish ""
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "no macro $design in the abstract"
    finish ""
}
read_verilog $netlist
link_design $design

# Outline
# As in the floorplan, a die fixed in the settings wins over the core with
# its smallest margin all round.
set die_width [expr {[lindex $core_size 0] + 2 * $core_margin}]
set die_height [expr {[lindex $core_size 1] + 2 * $core_margin}]
if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
if {[$master getType] ne "BLOCK"} {
    fail "class [$master getType], not BLOCK"
}
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    fail [format "size %.3f x %.3f um, the die is %.3f x %.3f um" $width $height $die_width $die_height]
}

# Pins against the netlist's ports
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] $mterm
    } else {
        dict set pins [$mterm getName] $mterm
    }
}
foreach name [lsort [dict keys $ports]] {
    if {![dict exists $pins $name]} {
        fail "port $name of the netlist has no pin"
    } elseif {[[dict get $pins $name] getIoType] ne [dict get $ports $name]} {
        fail "pin $name is [[dict get $pins $name] getIoType], the port is [dict get $ports $name]"
    }
}
foreach name [lsort [dict keys $pins]] {
    if {![dict exists $ports $name]} {
        fail "pin $name is no port of the netlist"
    }
}

# Pin edges and layers
set edges {
    west  {clk_bb rst_bb_n dfe_a_* dfe_b_*}
    east  {clk_dsm rst_dsm_n pulse_a* pulse_b*}
    north {clk_ring rst_ring_n ring_* scan_* test_mode}
}
set edge_layers [list west $pin_layer_horizontal east $pin_layer_horizontal north $pin_layer_vertical]
dict for {name mterm} $pins {
    set edge ""
    dict for {side patterns} $edges {
        foreach pattern $patterns {
            if {$edge eq "" && [string match $pattern $name]} {
                set edge $side
            }
        }
    }
    if {$edge eq ""} {
        fail "pin $name belongs to no edge"
        continue
    }
    set shapes 0
    set layer_wanted [dict get $edge_layers $edge]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            switch $edge {
                west {set touches [expr {[$box xMin] == 0}]}
                east {set touches [expr {[$box xMax] == [$master getWidth]}]}
                north {set touches [expr {[$box yMax] == [$master getHeight]}]}
            }
            set layer [[$box getTechLayer] getName]
            if {!$touches || $layer ne $layer_wanted} {
                fail "pin $name has a shape on $layer away from the $edge edge or off $layer_wanted"
            }
        }
    }
    if {$shapes == 0} {
        fail "pin $name has no shape"
    }
}

# Supply pins
# Each rail is a set of M9 straps over the core's height. The core is
# centred in the die.
set core_bottom [expr {($die_height - [lindex $core_size 1]) / 2}]
set core_top [expr {$die_height - $core_bottom}]
set straps 0
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [[dict get $supplies $name] getSigType] ne $type} {
        fail "no $type pin $name"
        continue
    }
    set rail_straps 0
    foreach mpin [[dict get $supplies $name] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "M9" || [microns [$box yMin]] > $core_bottom || [microns [$box yMax]] < $core_top} {
                fail [format "supply $name has a shape on %s from y %.3f to %.3f um" \
                          $layer [microns [$box yMin]] [microns [$box yMax]]]
            }
            incr rail_straps
        }
    }
    if {$rail_straps == 0} {
        fail "supply $name has no strap"
    }
    incr straps $rail_straps
}

# Obstructions of the block's own layers
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
}
foreach layer {M1 M2 M3 M4 M5 M6 M8} {
    set covered 0
    foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        if {[$box xMin] <= 0 && [$box yMin] <= 0
            && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "$layer is not obstructed over the whole block"
    }
}

# Reserved M7 tracks
# The chip's wire on a reserved track needs the layer's spacing on both
# sides, so no M7 shape of the abstract may come closer. Every other track
# carries block wires and must be obstructed over the full height.
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set file [open $tracks_file]
set found [regexp -line {^make_tracks M7 -x_offset (\S+) -x_pitch (\S+)} [read $file] -> offset pitch]
close $file
if {!$found} {
    fail "no M7 tracks in $tracks_file"
    finish ""
}
set m7_layer [[ord::get_db_tech] findLayer M7]
set keep_out [expr {$m7_width / 2 + [microns [$m7_layer getSpacing]]}]
set m7_shapes [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
dict for {name mterm} [dict merge $pins $supplies] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $m7_layer} {
                lappend m7_shapes $box
            }
        }
    }
}
set track_count [expr {int(floor(($width - $offset) / $pitch + 1e-6)) + 1}]
set blocked {}
set covered {}
foreach box $m7_shapes {
    set low [microns [$box xMin]]
    set high [microns [$box xMax]]
    set full_height [expr {[$box yMin] <= 0 && [$box yMax] >= [$master getHeight]}]
    set first [expr {max(0, int(ceil(($low - $keep_out - $offset) / $pitch)))}]
    set last [expr {min($track_count - 1, int(floor(($high + $keep_out - $offset) / $pitch)))}]
    for {set index $first} {$index <= $last} {incr index} {
        set x [expr {$offset + $index * $pitch}]
        if {$index % $m7_reserve_every == 0} {
            if {$high > $x - $keep_out + 1e-6 && $low < $x + $keep_out - 1e-6} {
                dict set blocked $index 1
            }
        } elseif {$full_height && $low <= $x - $m7_width / 2 + 1e-6 && $high >= $x + $m7_width / 2 - 1e-6} {
            dict set covered $index 1
        }
    }
}
set reserved [expr {($track_count + $m7_reserve_every - 1) / $m7_reserve_every}]
set uncovered [expr {$track_count - $reserved - [dict size $covered]}]
if {[dict size $blocked] > 0} {
    fail "[dict size $blocked] of the $reserved reserved M7 tracks are obstructed, the first at x\
[format %.3f [expr {$offset + [lindex [lsort -integer [dict keys $blocked]] 0] * $pitch}]] um"
}
if {$uncovered > 0} {
    fail "$uncovered of the block's [expr {$track_count - $reserved}] M7 tracks are not obstructed"
}

finish [format "%d pins match the netlist's ports on their edges, %d M9 supply straps,\
%d reserved M7 tracks free, %.3f x %.3f um" [dict size $pins] $straps $reserved $width $height]
