# Timing of the routed ECO in every mode and corner, and repair of the misses that it brings

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_eco_stage 2_route

# The database is saved before each extraction, as the flow does, and again
# after every round of repair.
save_stage 3_repair
extract_stage_parasitics 3_repair
add_eco_modes $result_dir/3_repair.spef
report_eco_slack "ECO before repair"

# Endpoints of the change
# Data pins of registers on the nets that the edit touched, which takes in
# the new flops, the moved pins and both ends of every new scan hop. These
# are held to the change's margins, every other endpoint to 0, since 1.0
# met every sign-off mode.
set changed {}
foreach name [read_net_list 1_edit] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[[$iterm getInst] getMaster] isSequential] && $pin in {D SI}} {
            lappend changed [get_full_name [get_pins "[[$iterm getInst] getName]/$pin"]]
        }
    }
}
set changed [lsort -unique $changed]
puts "ECO: [llength $changed] register pins on changed nets"
set signoff_scenes [lmap scene [get_scenes] {
    expr {[lindex [split [get_name $scene] _] 0] in $eco_modes ? [get_name $scene] : [continue]}
}]

proc misses {delay margin} {
    set found {}
    foreach scene $::signoff_scenes {
        set from {}
        if {$delay eq "min" && [string match capture_* $scene]} {
            set from [list -from [all_registers -clock_pins]]
        }
        set paths [find_timing_paths -path_delay $delay -scenes $scene {*}$from -slack_max 0 \
                       -group_path_count 10000 -endpoint_path_count 1]
        if {[llength $::changed]} {
            lappend paths {*}[find_timing_paths -path_delay $delay -scenes $scene {*}$from \
                                  -to [get_pins $::changed] -slack_max $margin \
                                  -group_path_count 10000 -endpoint_path_count 1]
        }
        foreach path $paths {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            set short [expr {($pin in $::changed ? $margin : 0) - $slack}]
            if {$short > 0 && (![dict exists $found $pin] || $short > [lindex [dict get $found $pin] 0])} {
                dict set found $pin [list $short $scene $path]
            }
        }
    }
    return $found
}

# Setup
# A new cell on a failing path takes the next faster threshold of the same
# footprint, which needs no new wires. A miss without a new cell to speed up
# is beyond this stage.
set patch [read_patch]
set patch_cells [lmap cell [dict get $patch cells] {db_name [dict get $cell name]}]
proc speed_up {found} {
    set faster {}
    dict for {pin miss} $found {
        lassign $miss short scene path
        puts [format "ECO: setup miss of %.1f ps at %s in %s" $short $pin $scene]
        foreach point [get_property $path points] {
            if {[catch {get_name [get_cells -of_objects [get_property $point pin]]} cell]} {
                continue
            }
            set inst [find_inst $cell]
            if {[$inst getName] in $::patch_cells && ![[$inst getMaster] isSequential]} {
                dict set faster [$inst getName] $inst
            }
        }
    }
    set swaps 0
    dict for {name inst} $faster {
        set master [[$inst getMaster] getName]
        set next [dict get {_R _L _L _SL _SL {}} [regsub {^.*(_[A-Z]+)$} $master {\1}]]
        if {$next ne ""} {
            $inst swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $master $next]]
            incr swaps
        }
    }
    if {!$swaps} {
        error "setup misses at [dict keys $found] with no new cell left to speed up"
    }
    return $swaps
}

# Hold
# Each failing endpoint gets one delay buffer in front of its pin a round,
# placed in a filler gap beside the pin's cell.
proc delay_pins {found} {
    set nets {}
    set buffers {}
    dict for {pin miss} $found {
        lassign $miss short scene
        puts [format "ECO: hold miss of %.1f ps at %s in %s" $short $pin $scene]
        set buffer [insert_buffer -buffer_cell $::hold_buffer -load_pins [get_pins $pin] \
                        -buffer_name eco_hold -net_name eco_hold_net]
        set inst [find_inst [expr {[catch {$buffer getName} name] ? [get_name $buffer] : $name}]]
        set load [find_inst [get_name [get_cells -of_objects [get_pins $pin]]]]
        place_in_gap $inst [center $load]
        lappend buffers $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [[$iterm getNet] getName]
            }
        }
    }
    return [list $buffers $nets]
}

# Slew
# A routed net that the patch gave new loads can pass the slew limit on its
# old driver. Its new loads then move behind one buffer at their center.
set slew_buffer BUFx4_ASAP7_75t_R
proc slew_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set nets {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "slew miss at $name, which is no cell pin"
        }
        lappend nets [get_name [get_nets -of_objects $pin]]
    }
    return [lsort -unique $nets]
}

proc split_loads {nets} {
    set buffers {}
    set touched {}
    foreach name $nets {
        set loads {}
        set x 0
        set y 0
        foreach iterm [[find_net $name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [$inst getName] in $::patch_cells} {
                lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
                lassign [center $inst] load_x load_y
                incr x $load_x
                incr y $load_y
            }
        }
        if {![llength $loads]} {
            error "slew miss on net $name with no new load to move"
        }
        puts "ECO: slew miss on net $name, [llength $loads] new loads moved behind a buffer"
        set buffer [insert_buffer -buffer_cell $::slew_buffer -load_pins [get_pins $loads] \
                        -buffer_name eco_slew -net_name eco_slew_net]
        set inst [find_inst [expr {[catch {$buffer getName} buffer_name] ? [get_name $buffer] : $buffer_name}]]
        place_in_gap $inst [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
        lappend buffers $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
    return [list $buffers $touched]
}

# Rounds
# Each round fixes what the extracted wires of the last one show, places the
# new buffers with every other cell locked, fills the rest of the cleared
# gaps and routes the nets that changed. A round with slew misses mends only
# those, since the new buffers change the timing.
set swapped 0
set buffered 0
set split 0
set touched {}
for {set round 1} {1} {incr round} {
    set slewed [slew_nets]
    set late [misses max $change_setup_margin]
    set early [misses min $change_hold_margin]
    if {![llength $slewed] && ![dict size $late] && ![dict size $early]} {
        break
    }
    if {$round > 4} {
        error "misses left after four rounds of repair"
    }
    global_route -start_incremental
    set nets {}
    set buffers {}
    if {[llength $slewed]} {
        lassign [split_loads $slewed] buffers nets
        incr split [llength $buffers]
    } else {
        if {[dict size $late]} {
            incr swapped [speed_up $late]
        }
        if {[dict size $early]} {
            lassign [delay_pins $early] buffers nets
            incr buffered [llength $buffers]
        }
    }
    if {[llength $buffers]} {
        set shifted [legalize $buffers]
        puts "ECO: $shifted repair cells moved by the legalizer"
        filler_placement -prefix $filler_prefix $filler_cells
        global_connect
        unset -nocomplain ::fillers
    }
    check_placement
    foreach name [lsort -unique $nets] {
        set wire [[find_net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer -droute_end_iter $route_iterations \
        -output_drc $result_dir/3_repair_drc.rpt -verbose 1
    puts "ECO: round $round, [llength [lsort -unique $nets]] nets routed again, [detailed_route_num_drvs] violations left by the router"
    lappend touched {*}$nets
    save_stage 3_repair
    extract_stage_parasitics 3_repair
}
puts "ECO: $swapped threshold swaps of new cells for setup, $buffered hold buffers, $split slew buffers"
write_net_list 3_repair $touched
report_eco_slack ECO
