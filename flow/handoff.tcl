# Hand-off netlist, abstract and parasitics of the routed block

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

set handoff_dir [file normalize [setting_from_env HANDOFF_DIR $root/build/handoff]]
set odb_file [setting_from_env HANDOFF_ODB $result_dir/final.odb]

file mkdir $handoff_dir/spef
read_libs
read_db $odb_file

# Netlist
write_verilog $handoff_dir/$design.v
puts "Handoff: $design.v"

# Abstract
# The writer blocks every layer in use over the whole die. We keep that for
# M1 to M6 and M8, which belong to the block. On M7 the chip owns every third
# track, so the abstract blocks only the block's own tracks, one wire wide.
# The M9 straps are the supply pins and the only metal on M9, so M9 gets no
# obstruction.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[[block] findTrackGrid $m7] getGridX]
set half_width [expr {[um $m7_width] / 2}]
set die_top [dbu_to_um [[[block] getDieArea] yMax]]
set m7_obstructions {}
for {set index 0} {$index < [llength $m7_tracks]} {incr index} {
    if {$index % $m7_reserve_every == 0} {
        continue
    }
    set x [lindex $m7_tracks $index]
    lappend m7_obstructions [format "     RECT  %.3f 0 %.3f %.3f ;" \
        [dbu_to_um [expr {$x - $half_width}]] [dbu_to_um [expr {$x + $half_width}]] $die_top]
}

# Every M7 shape of the layout must lie on a block track, or the abstract
# would hide metal from the chip.
set m7_shapes 0
set m7_outside 0
proc check_m7_span {x_min x_max} {
    incr ::m7_shapes
    set first [lindex $::m7_tracks 0]
    set pitch [expr {[lindex $::m7_tracks 1] - $first}]
    set index [expr {round(double(($x_min + $x_max) / 2 - $first) / $pitch)}]
    set x [lindex $::m7_tracks $index]
    if {$index < 0 || $index >= [llength $::m7_tracks] || $index % $::m7_reserve_every == 0
        || $x_min < $x - $::half_width || $x_max > $x + $::half_width} {
        incr ::m7_outside
    }
}

proc check_m7_via {via origin} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::m7} {
            check_m7_span [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}]
        }
    }
}

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                check_m7_via $via [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            } elseif {[$shape getTechLayer] eq $m7} {
                check_m7_span [$shape xMin] [$shape xMax]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                check_m7_via $via [lindex [$box getViaXY] 0]
            } elseif {[$box getTechLayer] eq $m7} {
                check_m7_span [$box xMin] [$box xMax]
            }
        }
    }
}
if {$m7_shapes == 0} {
    error "no M7 shape found in $odb_file"
}
if {$m7_outside > 0} {
    error "$m7_outside of $m7_shapes M7 shapes lie off the block's M7 tracks"
}
puts "Handoff: $m7_shapes M7 shapes, all on the block's [llength $m7_obstructions] M7 tracks"

set bloated_lef $handoff_dir/$design.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated_lef
set input [open $bloated_lef]
set output [open $handoff_dir/$design.lef w]
set in_obstructions 0
set layer ""
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$layer eq "M9"} {
            continue
        }
        puts $output $line
        if {$layer eq "M7"} {
            puts $output [join $m7_obstructions \n]
        }
        continue
    }
    if {$in_obstructions && $layer in {M7 M9} && [regexp {^\s*RECT\s} $line]} {
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $bloated_lef
puts "Handoff: $design.lef"

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same
# wires.
extract_parasitics -ext_model_file $rc_rules
foreach corner {ss tt ff} {
    write_spef $handoff_dir/spef/${design}_$corner.spef
}
puts "Handoff: spef/${design}_{ss,tt,ff}.spef"
