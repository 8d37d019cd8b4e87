# Leakage recovery on the routed design: threshold voltage back by slack
#
# LVT and SLVT cells whose paths keep more setup slack than a round's step go
# back to RVT, in rounds from the largest step down. The flavours share their
# footprint and pins, so a swap keeps the cell's place and wires. Several
# swapped cells can sit on one path, so after each round the swapped cells of
# every path below a floor go back to their old flavour, until no such path
# holds one. Clock tree cells, the controllers and the ring mux keep their
# flavour, so the trees' arrivals stay as built.

# Every scene counts, the sign-off modes' too, because a command that names
# no scene times the first scene of the flow's mode alone.
set leakage_scenes [lmap scene [get_scenes] {get_name $scene}]

proc worst_of_scenes {delay} {
    set worst ""
    foreach scene $::leakage_scenes {
        set slack [worst_slack -$delay -scene $scene]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set setup_floor $leakage_setup_floor
set hold_floor [expr {min([worst_of_scenes min], $leakage_hold_floor)}]
puts [format "Leakage: setup WNS %.1f ps, hold WNS %.1f ps before, floors %.1f and %.1f ps" \
          [worst_of_scenes max] [worst_of_scenes min] $setup_floor $hold_floor]

proc rvt_master {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] all base flavour]} {
        return ""
    }
    set rvt [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {$rvt eq "NULL"} {
        return ""
    }
    return $rvt
}

# Candidates
set candidates {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set rvt [rvt_master $master]
    if {$rvt eq "" || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [$inst isDoNotTouch] || [regexp $leakage_keep [$inst getName]]} {
        continue
    }
    # Release 1.4 takes registers back too: a flop's clock pin draws less at
    # RVT, and only cells that drive a clock net belong to the trees.
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && (!$::gated || [$iterm isOutputSignal])} {
            set on_clock 1
        }
    }
    if {!$on_clock} {
        lappend candidates $inst
    }
}
puts "Leakage: [llength $candidates] LVT and SLVT cells off the clock trees"

# Timer's cells by name, for the pins of each database cell
set sta_cells {}
foreach cell [get_cells *] {
    dict set sta_cells [get_full_name $cell] $cell
}

# Register names keep their bus brackets escaped in the database and bare in
# the timer.
proc sta_name {inst} {
    return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc db_inst {name} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [[block] findInst $name]
    }
    return $inst
}

proc cell_slack {inst} {
    set worst ""
    foreach pin [get_pins -of_objects [dict get $::sta_cells [sta_name $inst]]] {
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Swapped cells on paths below a floor go back to their old flavour and keep
# it, whichever round swapped them: a swap also loads the nets that it sits
# on, so a round can push a path that holds only earlier swaps below the
# floor. Paths that were below a floor before recovery hold no swapped cell.
proc restore_below {delay floor} {
    set restored 0
    while 1 {
        set back 0
        foreach path [find_timing_paths -path_delay $delay -slack_max $floor -scenes $::leakage_scenes \
                          -group_path_count 10000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set inst [db_inst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
                if {$inst ne "NULL" && [dict exists $::swapped $inst]} {
                    $inst swapMaster [dict get $::swapped $inst]
                    dict unset ::swapped $inst
                    dict set ::kept $inst 1
                    incr back
                }
            }
        }
        if {$back == 0} {
            return $restored
        }
        incr restored $back
    }
}

# Rounds
set swapped {}
set kept {}
foreach step $leakage_steps {
    set round {}
    foreach inst $candidates {
        if {[dict exists $swapped $inst] || [dict exists $kept $inst]} {
            continue
        }
        set slack [cell_slack $inst]
        if {$slack ne "" && $slack > $step} {
            lappend round $inst
        }
    }
    foreach inst $round {
        set master [$inst getMaster]
        dict set swapped $inst $master
        $inst swapMaster [rvt_master $master]
    }
    set tried [llength $round]
    set restored [restore_below max $setup_floor]
    incr restored [restore_below min $hold_floor]
    puts [format "Leakage: step %3d ps, %5d cells to RVT, %4d back, setup WNS %.1f ps, hold WNS %.1f ps" \
              $step $tried $restored [worst_of_scenes max] [worst_of_scenes min]]
}
puts "Leakage: [dict size $swapped] cells to RVT"
