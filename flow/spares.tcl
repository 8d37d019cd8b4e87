# Spare cell clusters for metal-only changes, placed after global placement

# Settings
# Every spare instance and net is named with the prefix. The scan stitcher and
# the layout check match spare_* as it stands, so the prefix cannot change
# here alone. The reach is the Manhattan distance between cell centres within
# which every logic cell must find a cluster and every register a spare flop
# of its own clock domain, the share is the least part of the cells that the
# spares, ties left out, must make up, and the spread is the farthest any
# spare cell may lie from its cluster's centre. scripts/check_spares.py reads
# these four settings. Clusters are placed for the reach less the margin, which
# leaves room for legalization and repair.
set spare_prefix spare_
set spare_pitch 21.6
set spare_reach 25.0
set spare_margin 3.0
set spare_share 0.005
set spare_spread 6.0
set spare_gates {
    nand NAND2x1_ASAP7_75t_R
    nor NOR2x1_ASAP7_75t_R
    xor XOR2x1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    inv INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    mux AO22x1_ASAP7_75t_R
    mux_select INVx1_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
# The constraints turn functional_clocks into clock objects, so the spare
# flops' domains are named here again.
set spare_clocks {clk_dsm clk_bb clk_ring}
set spare_region_clocks {clk_bb clk_dsm}

# Clock domain of a net
# Traced back through every cell to the input ports, as the scan stitcher does
proc spare_clock_sources {net} {
    global spare_source_memo
    set name [$net getName]
    if {[info exists spare_source_memo($name)]} {
        return $spare_source_memo($name)
    }
    set spare_source_memo($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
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
                lappend found {*}[spare_clock_sources [$input getNet]]
            }
        }
    }
    set spare_source_memo($name) [lsort -unique $found]
    return $spare_source_memo($name)
}

# Logic cells and registers, by centre
set cells {}
set registers {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend cells [list $x $y]
    if {![regexp {^(SDF|DFF)} [$master getName]]
        || [set clock_net [[$inst findITerm CLK] getNet]] eq "NULL"} {
        continue
    }
    set clocks {}
    foreach port [spare_clock_sources $clock_net] {
        if {$port in $spare_clocks} {
            lappend clocks $port
        }
    }
    if {[llength $clocks] > 1} {
        error "spare cells: [$inst getName] is clocked by $clocks"
    }
    if {[llength $clocks] == 1} {
        lappend registers [list $inst $x $y [lindex $clocks 0]]
    }
}

# Cluster sites
# The core is cut into tiles no wider or taller than the pitch. Each tile with
# logic in it takes a cluster at its logic cell nearest the tile centre, so
# that clusters stay off macros and halos. A cell still beyond the reach then
# gets a cluster of its own.
set core [[block] getCoreArea]
set reach [um [expr {$spare_reach - $spare_margin}]]
set columns [expr {int(ceil([dbu_to_um [$core dx]] / $spare_pitch))}]
set rows [expr {int(ceil([dbu_to_um [$core dy]] / $spare_pitch))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
foreach cell $cells {
    lassign $cell x y
    set column [expr {min(int(($x - [$core xMin]) / $tile_width), $columns - 1)}]
    set row [expr {min(int(($y - [$core yMin]) / $tile_height), $rows - 1)}]
    set distance [expr {abs($x - [$core xMin] - ($column + 0.5) * $tile_width)
                        + abs($y - [$core yMin] - ($row + 0.5) * $tile_height)}]
    set tile [expr {$row * $columns + $column}]
    if {![info exists anchors($tile)] || $distance < [lindex $anchors($tile) 0]} {
        set anchors($tile) [list $distance $x $y]
    }
}
set sites [lmap tile [lsort -integer [array names anchors]] {lrange $anchors($tile) 1 2}]

# The port buffers of placement go in beside the pins, so each signal pin,
# moved onto the core edge, must be within reach as well.
set targets $cells
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    lappend targets [list [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}] \
                         [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]]
}
set nearest {}
foreach cell $targets {
    lassign $cell x y
    set best Inf
    foreach site $sites {
        lassign $site site_x site_y
        set best [expr {min($best, abs($x - $site_x) + abs($y - $site_y))}]
    }
    lappend nearest $best
}
while {1} {
    set farthest [lindex [lsort -real -decreasing -indices $nearest] 0]
    if {[lindex $nearest $farthest] <= $reach} {
        break
    }
    lassign [lindex $targets $farthest] site_x site_y
    lappend sites [list $site_x $site_y]
    set nearest [lmap cell $targets distance $nearest {
        expr {min($distance, abs([lindex $cell 0] - $site_x) + abs([lindex $cell 1] - $site_y))}
    }]
}

# Flops by domain
# Each cluster takes a flop of the region's domain, clk_bb or clk_dsm,
# whichever has more registers in the tile around it. A register still beyond
# the reach of every spare flop of its domain then puts one more flop of that
# domain into its nearest cluster, which covers the ring registers too.
set half_x [expr {$tile_width / 2}]
set half_y [expr {$tile_height / 2}]
set index 0
foreach site $sites {
    lassign $site site_x site_y
    set count [dict create]
    set closest {}
    foreach register $registers {
        lassign $register inst x y clock
        if {$clock ni $spare_region_clocks} {
            continue
        }
        if {abs($x - $site_x) <= $half_x && abs($y - $site_y) <= $half_y} {
            dict incr count $clock
        }
        set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
        if {$closest eq "" || $distance < [lindex $closest 0]} {
            set closest [list $distance $clock]
        }
    }
    if {$closest eq ""} {
        error "spare cells: no register of $spare_region_clocks to give a cluster its domain"
    }
    set region [lindex $closest 1]
    dict for {clock number} $count {
        if {$number > [dict get $count $region]} {
            set region $clock
        }
    }
    set domains($index) [list $region]
    incr index
}

foreach clock $spare_clocks {
    set members {}
    foreach register $registers {
        if {[lindex $register 3] eq $clock} {
            lappend members $register
        }
    }
    if {![llength $members]} {
        continue
    }
    set nearest [lmap register $members {
        lassign $register inst x y
        set best Inf
        foreach index [array names domains] {
            if {$clock in $domains($index)} {
                lassign [lindex $sites $index] site_x site_y
                set best [expr {min($best, abs($x - $site_x) + abs($y - $site_y))}]
            }
        }
        set best
    }]
    while {1} {
        set farthest [lindex [lsort -real -decreasing -indices $nearest] 0]
        if {[lindex $nearest $farthest] <= $reach} {
            break
        }
        lassign [lindex $members $farthest] inst x y
        set closest {}
        set index 0
        foreach site $sites {
            lassign $site site_x site_y
            set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
            if {$closest eq "" || $distance < [lindex $closest 0]} {
                set closest [list $distance $index]
            }
            incr index
        }
        set index [lindex $closest 1]
        if {$clock in $domains($index)} {
            error "spare cells: [$inst getName] has no $clock spare flop within reach"
        }
        lappend domains($index) $clock
        lassign [lindex $sites $index] site_x site_y
        set nearest [lmap register $members distance $nearest {
            expr {min($distance, abs([lindex $register 1] - $site_x) + abs([lindex $register 2] - $site_y))}
        }]
    }
}

# Clock nets
# A spare flop takes the clock net of the nearest scan flop of its domain
# whose clock comes through buffers alone from the controller output or the
# ring mux, never from a clock gate. The tree is built over it later.
proc spare_clock_gated {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            return 1
        }
        if {![regexp {^(BUF|HB|CKBUF)} $name]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set clock_sinks {}
foreach register $registers {
    lassign $register inst x y clock
    set net [[$inst findITerm CLK] getNet]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![spare_clock_gated $net]} {
        lappend clock_sinks [list $x $y $clock $net]
    }
}

proc spare_clock_net {clock site_x site_y} {
    set closest {}
    foreach sink $::clock_sinks {
        lassign $sink x y sink_clock net
        set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
        if {$sink_clock eq $clock && ($closest eq "" || $distance < [lindex $closest 0])} {
            set closest [list $distance $net]
        }
    }
    if {$closest eq ""} {
        error "spare cells: no ungated $clock register to take a clock from"
    }
    return [lindex $closest 1]
}

# Cells
# Inputs are tied low, except the NAND2's, which are tied high so that every
# cluster offers both constants to a later change. The mux is an AO22 with
# its own select inverter, as in the ring mux. Gates, ties and their nets are
# dont_touch, which must come after the connections; flops stay free, because
# the tree builder has to move their clock pins.
set db [ord::get_db]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set spare_count 0
set tie_count 0
set cluster 0
foreach site $sites {
    lassign $site site_x site_y
    set prefix $spare_prefix${cluster}_
    set members {}

    set tie_low [odb::dbInst_create [block] [$db findMaster $spare_tie_low] ${prefix}tie_low]
    set low [odb::dbNet_create [block] ${prefix}low]
    [$tie_low findITerm L] connect $low
    set tie_high [odb::dbInst_create [block] [$db findMaster $spare_tie_high] ${prefix}tie_high]
    set high [odb::dbNet_create [block] ${prefix}high]
    [$tie_high findITerm H] connect $high
    lappend members $tie_low $tie_high
    incr tie_count 2

    foreach {kind master} $spare_gates {
        set gate [odb::dbInst_create [block] [$db findMaster $master] $prefix$kind]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {$kind eq "nand" ? $high : $low}]
            }
        }
        lappend members $gate
        incr spare_count
    }
    set select [odb::dbNet_create [block] ${prefix}mux_select_n]
    [[[block] findInst ${prefix}mux_select] findITerm Y] connect $select
    set mux_input [[[block] findInst ${prefix}mux] findITerm A2]
    $mux_input disconnect
    $mux_input connect $select

    foreach clock $domains($cluster) {
        set flop [odb::dbInst_create [block] [$db findMaster $spare_flop] ${prefix}flop_$clock]
        foreach pin {D SI SE} {
            [$flop findITerm $pin] connect $low
        }
        [$flop findITerm CLK] connect [spare_clock_net $clock $site_x $site_y]
        lappend members $flop
        incr spare_count
    }

    # One row, centred on the site where a row holds the whole cluster
    # Rows stop at the macros' halos, and a cluster laid across such an end
    # was split by legalization, one half on each side of a macro.
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set want_x [expr {$site_x - $width / 2}]
    set best {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} {
            continue
        }
        set row_x [expr {max([$box xMin], min($want_x, [$box xMax] - $width))}]
        set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site_width) * $site_width}]
        set distance [expr {abs($row_x - $want_x) + abs([$box yMin] - $site_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row_x [$box yMin]]
        }
    }
    if {$best eq ""} {
        error "no row holds a spare cluster of [dbu_to_um $width] um"
    }
    lassign $best distance x y
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [list $low $high $select] {
        $net setDoNotTouch 1
    }
    incr cluster
}
global_connect

set share [expr {double($spare_count) / ([llength $cells] + $spare_count)}]
puts [format "Spare cells: %d clusters at a pitch of %.1f um, %d spare cells (%.2f%%) and %d ties" \
          [llength $sites] $spare_pitch $spare_count [expr {100 * $share}] $tie_count]
if {$share < $spare_share} {
    error [format "spare cells are %.2f%% of the cells, under %.2f%%" [expr {100 * $share}] [expr {100 * $spare_share}]]
}
