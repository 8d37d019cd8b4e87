# Scan stitching by placement, each chain within one clock domain

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_stage 4_global_place

# Clock domain of each scan flop
# The clock pin is traced back through buffers, gates and muxes to the input
# ports, and the functional clock among them names the domain. scan_clk reaches
# every flop through the controllers and the ring mux, so it is not counted.
proc clock_sources {net} {
    global source_memo
    set name [$net getName]
    if {[info exists source_memo($name)]} {
        return $source_memo($name)
    }
    set source_memo($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential]} {
            set inputs [list [$inst findITerm CLK]]
        } else {
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs $input
                }
            }
        }
        foreach input $inputs {
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lappend found {*}[clock_sources [$input getNet]]
            }
        }
    }
    set source_memo($name) [lsort -unique $found]
    return $source_memo($name)
}

# Spare flops, named spare_*, stay off the chains with their scan pins tied.
set domains {}
set unclear {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clocks {}
    foreach port [clock_sources [[$inst findITerm CLK] getNet]] {
        if {$port in $functional_clocks} {
            lappend clocks $port
        }
    }
    if {[llength $clocks] != 1} {
        lappend unclear "[$inst getName] ($clocks)"
        continue
    }
    set box [$inst getBBox]
    dict lappend domains [lindex $clocks 0] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $unclear]} {
    error "scan flops without exactly one functional clock: [lrange $unclear 0 9] ([llength $unclear] in all)"
}

# Where the domains landed
# clk_bb belongs west of the boundary and clk_dsm east of it, channel A in the
# north half and B in the south half.
set core [[block] getCoreArea]
set boundary_x [expr {[$core xMin] + $baseband_share * [$core dx]}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {name flops} $domains {
    set east 0
    set channel_a 0
    set north_a 0
    set channel_b 0
    set south_b 0
    foreach flop $flops {
        lassign $flop inst x y
        if {$x > $boundary_x} {
            incr east
        }
        if {[string match u_chan_a* [$inst getName]]} {
            incr channel_a
            if {$y > $middle_y} {
                incr north_a
            }
        } elseif {[string match u_chan_b* [$inst getName]]} {
            incr channel_b
            if {$y < $middle_y} {
                incr south_b
            }
        }
    }
    puts [format "Scan: %-9s %5.1f%% of flops east of the boundary, A %5.1f%% north, B %5.1f%% south" \
              $name [expr {100.0 * $east / [llength $flops]}] \
              [expr {100.0 * $north_a / max($channel_a, 1)}] [expr {100.0 * $south_b / max($channel_b, 1)}]]
}

# Chains per domain
# Every split of the chains over the domains is tried, and the one whose
# longest and shortest chains are closest wins.
proc chain_lengths {flops chains} {
    set short [expr {$flops / $chains}]
    set long [expr {$flops % $chains ? $short + 1 : $short}]
    return [list $short $long]
}

proc best_split {names counts chains} {
    if {[llength $names] == 1} {
        if {$chains < 1} {
            return {}
        }
        return [list [list $chains] [chain_lengths [lindex $counts 0] $chains]]
    }
    set best {}
    for {set own 1} {$own <= $chains - [llength $names] + 1} {incr own} {
        set rest [best_split [lrange $names 1 end] [lrange $counts 1 end] [expr {$chains - $own}]]
        if {$rest eq ""} {
            continue
        }
        lassign $rest split range
        lassign [chain_lengths [lindex $counts 0] $own] short long
        set range [list [expr {min($short, [lindex $range 0])}] [expr {max($long, [lindex $range 1])}]]
        if {$best eq "" || [lindex $range 1] * [lindex $best 1 0] < [lindex $best 1 1] * [lindex $range 0]} {
            set best [list [linsert $split 0 $own] $range]
        }
    }
    return $best
}

set names [dict keys $domains]
set counts [lmap name $names {llength [dict get $domains $name]}]
lassign [best_split $names $counts $scan_chains] split range
lassign $range shortest longest
set spread [expr {double($longest) / $shortest - 1}]
foreach name $names count $counts chains $split {
    puts [format "Scan: %-9s %6d flops in %2d chains" $name $count $chains]
}
puts [format "Scan: chains of %d to %d flops, spread %.1f%%" $shortest $longest [expr {100 * $spread}]]
if {$spread > $scan_balance} {
    puts "Scan: the spread is over [expr {100 * $scan_balance}]%, the domains' flop counts allow no better split"
}

# Order within a domain
# The domain is cut into strips of equal flop counts from west to east. Each
# chain runs down the west half of its strip and back up the east half, in
# rows of bins that alternate direction, so that it starts and ends near the
# scan pins on the north edge.
proc serpentine {points from_top} {
    if {![llength $points]} {
        return {}
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set bin [expr {max([um 1.0], [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set row [expr {int(($from_top ? $top - $y : $y - $bottom) / $bin)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

proc strips {points count} {
    set sorted [lsort -index 1 -integer $points]
    set total [llength $sorted]
    set result {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($index + 1) * $total / $count}]
        lappend result [lrange $sorted $start [expr {$end - 1}]]
        set start $end
    }
    return $result
}

set chains {}
foreach name $names chain_count $split {
    foreach strip [strips [dict get $domains $name] $chain_count] {
        set halves [strips $strip 2]
        set order [concat [serpentine [lindex $halves 0] 1] [serpentine [lindex $halves 1] 0]]

        # A chain must not end on a synchronizer's first stage or on a
        # register that launches a crossing, so the last plain flop of the
        # strip moves to the end. Swapping the end with its neighbour alone
        # left a first stage at the end where two of them met there.
        set plain [expr {[llength $order] - 1}]
        while {$plain >= 0 && ([regexp $sync_first_stage [[lindex $order $plain] getName]]
                               || [regexp $crossing_launch [[lindex $order $plain] getName]])} {
            incr plain -1
        }
        if {$plain < 0} {
            error "a strip of $name holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $plain $plain] [list [lindex $order $plain]]]
        set first_box [[lindex $order 0] getBBox]
        lappend chains [list [$first_box xMin] $name $order]
    }
}
set chains [lsort -index 0 -integer $chains]

# Scan ports in order along the north edge
proc port_order {pattern} {
    set ports {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend ports [list [$box xMin] $bterm]
        }
    }
    return [lmap item [lsort -index 0 -integer $ports] {lindex $item 1}]
}
set inputs [port_order {scan_in\[*\]}]
if {[llength $inputs] != $scan_chains} {
    error "found [llength $inputs] scan_in ports for $scan_chains chains"
}

# Removal of logic left without loads
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_net $input
    }
}

# Stitch
set tie_net [[block] findNet scan_tie_low]
set table [open $result_dir/5_scan_chains.tsv w]
puts $table "chain\tdomain\tposition\tinstance"
set index 0
foreach chain $chains {
    lassign $chain start domain order
    set scan_in [lindex $inputs $index]
    set port_index [regsub {^scan_in\[([0-9]+)\]$} [$scan_in getName] {\1}]
    set scan_out [[block] findBTerm "scan_out\[$port_index\]"]
    set previous [$scan_in getNet]
    set position 0
    foreach flop $order {
        incr position
        puts $table "$port_index\t$domain\t$position\t[$flop getName]"
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] "scan_chain${port_index}_$position"]
            $output connect $previous
        }
    }
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_net $constant
    puts [format "Scan: chain %2d %-9s %5d flops, from %s" $port_index $domain [llength $order] [[lindex $order 0] getName]]
    incr index
}
close $table
remove_dead_net $tie_net

save_stage 5_scan_stitch
write_verilog $result_dir/5_scan_stitch.v
