# ECO netlist edit and placement of the new cells on the 1.0 routed database

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_eco_stage base
set patch [read_patch]
set db [ord::get_db]

# Patch check
# Everything that the patch names must resolve before the first edit.
set new_nets [dict get $patch nets]
foreach name $new_nets {
    if {[[block] findNet [db_name $name]] ne "NULL"} {
        error "new net $name is in the database already"
    }
}
set cells {}
foreach cell [dict get $patch cells] {
    set name [db_name [dict get $cell name]]
    if {[[block] findInst $name] ne "NULL"} {
        error "new instance $name is in the database already"
    }
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "no master [dict get $cell master] for $name"
    }
    set clock_like {}
    if {[$master isSequential]} {
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> function flavour]
            || ![dict exists $scan_twin $function]} {
            error "flop $name has no scan twin for [$master getName]"
        }
        set master [$db findMaster [dict get $scan_twin $function]$flavour]
        if {![dict exists $cell clock_like]} {
            error "flop $name names no clock_like register"
        }
        set clock_like [find_inst [dict get $cell clock_like]]
    }
    dict for {pin net} [dict get $cell pins] {
        if {[$master findMTerm $pin] eq "NULL"} {
            error "[$master getName] has no pin $pin for $name"
        }
        if {$net ne "@clock" && $net ni $new_nets} {
            find_net $net
        }
    }
    lappend cells [list $name $master [dict get $cell pins] $clock_like]
}
foreach move [dict get $patch moves] {
    set inst [find_inst [dict get $move inst]]
    if {[$inst findITerm [dict get $move pin]] eq "NULL"} {
        error "[dict get $move inst] has no pin [dict get $move pin]"
    }
    if {[dict get $move net] ni $new_nets} {
        find_net [dict get $move net]
    }
}
foreach name [dict get $patch removes] {
    find_inst $name
}

# New nets and cells
# Flops take their scan twin, with SE on the scan enable branch of the
# clock_like register and CLK on its leaf of the clock tree.
set touched {}
foreach name $new_nets {
    odb::dbNet_create [block] [db_name $name]
    lappend touched [db_name $name]
}
set new_insts {}
set new_flops {}
foreach cell $cells {
    lassign $cell name master pins clock_like
    set inst [odb::dbInst_create [block] $master $name]
    lappend new_insts $inst
    dict for {pin net_name} $pins {
        if {$net_name eq "@clock"} {
            set net [[$clock_like findITerm CLK] getNet]
        } else {
            set net [find_net $net_name]
        }
        [$inst findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    if {$clock_like ne ""} {
        if {[[$inst findITerm CLK] getNet] ne [[$clock_like findITerm CLK] getNet]} {
            error "$name is not on the clock leaf of [$clock_like getName]"
        }
        set scan_enable [[$clock_like findITerm SE] getNet]
        [$inst findITerm SE] connect $scan_enable
        lappend touched [$scan_enable getName]
        if {[[$inst findITerm QN] getNet] eq "NULL"} {
            set output [odb::dbNet_create [block] "[string map {\\ {}} $name]_qn"]
            [$inst findITerm QN] connect $output
            lappend touched [$output getName]
        }
        lappend new_flops $inst $clock_like
    }
}
puts "ECO: [llength $new_nets] nets and [llength $new_insts] cells added, [expr {[llength $new_flops] / 2}] of them flops"

# Moved pins
foreach move [dict get $patch moves] {
    set iterm [[find_inst [dict get $move inst]] findITerm [dict get $move pin]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    set net [find_net [dict get $move net]]
    $iterm connect $net
    lappend touched [$net getName]
}
puts "ECO: [llength [dict get $patch moves]] pins moved to new nets"

# Dead gates
# A removed gate must have no load left outside the other removed gates.
set removed_insts [lmap name [dict get $patch removes] {find_inst $name}]
set removed_nets 0
foreach inst $removed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] ni $removed_insts} {
                    error "[$inst getName] is to be removed but still drives [[$load getInst] getName]"
                }
            }
            if {[llength [$net getBTerms]]} {
                error "[$inst getName] is to be removed but still drives a port"
            }
        }
    }
}
foreach inst $removed_insts {
    set nets [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : [$iterm getNet]}
    }]
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr removed_nets
        }
    }
}
set touched [lmap name [lsort -unique $touched] {expr {[[block] findNet $name] eq "NULL" ? [continue] : $name}}]
puts "ECO: [llength $removed_insts] dead gates and $removed_nets nets removed"

# Every touched net needs one driver and a load
foreach name $touched {
    set net [[block] findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "net $name has $drivers drivers and $loads loads after the edit"
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
            error "input [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# Targets
# Each new cell is drawn to the drivers of the existing nets that it reads,
# to the loads of the existing nets that it drives and to the other cells on
# its new nets. Flops are also drawn to their clock_like register, which
# holds them near the leaf of the tree that clocks them.
set anchors {}
foreach inst $new_insts {
    set pulls {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
            || [[$iterm getMTerm] getName] in {SE SI}} {
            continue
        }
        set fresh [expr {[$net getName] in [lmap name $new_nets {db_name $name}]}]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {$fresh || ([$iterm isInputSignal] && [$other isOutputSignal])
                || ([$iterm isOutputSignal] && [$other isInputSignal])} {
                lappend pulls $other_inst
            }
        }
    }
    set index [lsearch -exact $new_flops $inst]
    if {$index >= 0 && $index % 2 == 0} {
        set clock_like [lindex $new_flops [expr {$index + 1}]]
        lappend pulls $clock_like $clock_like
    }
    dict set anchors $inst $pulls
}
set targets {}
set core [[block] getCoreArea]
foreach inst $new_insts {
    dict set targets $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach other [dict get $anchors $inst] {
            lassign [expr {$other in $new_insts ? [dict get $targets $other] : [center $other]}] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set targets $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

# Placement in filler gaps, flops first
set order [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}}} $new_insts]
set cleared 0
foreach inst $order {
    incr cleared [place_in_gap $inst [dict get $targets $inst]]
}
puts "ECO: $cleared fillers removed to make room"
set shifted [legalize $new_insts]
puts "ECO: $shifted new cells moved by the legalizer"
set displacement 0
foreach inst $new_insts {
    set displacement [expr {max($displacement, [distance [center $inst] [dict get $targets $inst]])}]
}
puts [format "ECO: new cells at most %.1f um from their targets" [dbu_to_um $displacement]]

# Scan
# Each new flop breaks the link into a nearby flop of its own domain, so
# that no chain gains a new end. Among the links within reach, those that
# keep the chain lengths closest win, and then the least added wire.
set chains [trace_chains]
lassign [chain_spread $chains] shortest longest spread
puts [format "ECO: scan chains of %d to %d flops before the edit" $shortest $longest]
foreach {flop clock_like} $new_flops {
    set domain [clock_domain $clock_like]
    set here [center $flop]
    set best {}
    foreach reach [list [um 15] [um 40] [um 120]] {
        dict for {index members} $chains {
            for {set position 1} {$position < [llength $members]} {incr position} {
                set next [lindex $members $position]
                if {[distance [center $next] $here] > $reach} {
                    continue
                }
                set previous [lindex $members [expr {$position - 1}]]
                if {[clock_domain $next] ne $domain} {
                    continue
                }
                set trial [dict replace $chains $index [linsert $members $position $flop]]
                lassign [chain_spread $trial] shortest longest spread
                if {$spread > $scan_balance} {
                    continue
                }
                set cost [expr {[distance [center $previous] $here] + [distance $here [center $next]]
                                - [distance [center $previous] [center $next]]}]
                if {$best eq "" || $spread < [lindex $best 3]
                    || ($spread == [lindex $best 3] && $cost < [lindex $best 0])} {
                    set best [list $cost $index $position $spread]
                }
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "no $domain chain link near [$flop getName] keeps the chains balanced"
    }
    lassign $best cost index position
    set members [dict get $chains $index]
    set next [lindex $members $position]
    set link [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $link
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    lappend touched [$link getName] [[[$flop findITerm QN] getNet] getName]
    dict set chains $index [linsert $members $position $flop]
    puts [format "ECO: %s joins scan chain %d (%s) at %d of %d, before %s, %.1f um more wire" \
              [$flop getName] $index $domain [expr {$position + 1}] [llength [dict get $chains $index]] \
              [$next getName] [dbu_to_um $cost]]
}
set traced [trace_chains]
dict for {index members} $chains {
    if {[dict get $traced $index] ne $members} {
        error "scan chain $index does not trace as stitched"
    }
}
lassign [chain_spread $traced] shortest longest spread
puts [format "ECO: scan chains of %d to %d flops, spread %.1f%%" $shortest $longest [expr {100 * $spread}]]

# Fill and supplies
filler_placement -prefix $filler_prefix $filler_cells
global_connect
check_placement

write_net_list 1_edit $touched
puts "ECO: [llength [lsort -unique $touched]] nets with changed pins"
save_stage 1_edit
