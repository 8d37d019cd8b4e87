# Cell and flop counts by domain and unit, Vt shares and worst paths, sourced by synth.tcl

# Cell classes
# The netlist is flat. Flops, macros and instantiated cells keep their
# hierarchical names, while the made-up names of other logic carry no path.
set flops {}
set macros {}
set logic {}
array set vt_count {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        lappend macros $cell
        continue
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        lappend flops $cell
    } else {
        lappend logic $cell
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr vt_count($vt)
    }
}
set std_count [expr {[llength $flops] + [llength $logic]}]

# Domains
# A flop belongs to the functional clock that reaches it. A logic cell belongs
# to the domain whose flops, macros or output ports it feeds; cells that feed
# several domains are counted as crossing logic.
set domains {clk_dsm clk_bb clk_ring}
set domain_outputs [dict create clk_dsm {pulse_*} clk_bb {} clk_ring {ring_out*}]
foreach cell $flops {
    set flop_domain([get_full_name $cell]) {}
}
foreach domain $domains {
    foreach cell [all_registers -clock $domain -cells] {
        set name [get_full_name $cell]
        if {[info exists flop_domain($name)]} {
            lappend flop_domain($name) $domain
        }
    }
    set ends [all_registers -clock $domain -data_pins]
    foreach pattern [dict get $domain_outputs $domain] {
        lappend ends {*}[get_ports $pattern]
    }
    foreach cell [get_fanin -to $ends -only_cells] {
        lappend logic_domain([get_full_name $cell]) $domain
    }
}
foreach domain [concat $domains crossing none] {
    set domain_count($domain,flops) 0
    set domain_count($domain,logic) 0
}
foreach cell $flops {
    set found $flop_domain([get_full_name $cell])
    if {[llength $found] == 1} {
        incr domain_count([lindex $found 0],flops)
    } elseif {[llength $found] > 1} {
        incr domain_count(crossing,flops)
    } else {
        incr domain_count(none,flops)
    }
}
foreach cell $logic {
    set name [get_full_name $cell]
    set found {}
    if {[info exists logic_domain($name)]} {
        set found [lsort -unique $logic_domain($name)]
    }
    if {[llength $found] == 1} {
        incr domain_count([lindex $found 0],logic)
    } elseif {[llength $found] > 1} {
        incr domain_count(crossing,logic)
    } else {
        incr domain_count(none,logic)
    }
}

# Units
# Cells with a hierarchical name go to their unit. Other logic goes to the first
# unit, in the order below, whose flops or macros it feeds.
set channel_units {u_node u_plan u_dfe u_playback u_nco u_mixer u_align u_bb_ctrl
    u_fifo u_dsm_ctrl u_interp u_dsm4_i u_dsm4_q u_dsm2_i u_dsm2_q u_out}
set top_units {u_occ_bb u_occ_dsm u_ring_mux u_reset_hub}
set unit_prefixes {}
foreach channel {u_chan_a u_chan_b} {
    foreach unit $channel_units {
        lappend unit_prefixes $channel.$unit
    }
}
lappend unit_prefixes {*}$top_units
foreach prefix [concat $unit_prefixes top] {
    foreach kind {flops logic macros} {
        set unit_count($prefix,$kind) 0
    }
}
set named {}
foreach {kind cells} [list flops $flops macros $macros logic $logic] {
    foreach cell $cells {
        set name [get_full_name $cell]
        set owner top
        foreach prefix $unit_prefixes {
            if {[string match $prefix.* $name]} {
                set owner $prefix
                break
            }
        }
        if {$kind ne "logic" || $owner ne "top"} {
            incr unit_count($owner,$kind)
            dict set named $name 1
        }
        if {$owner ne "top"} {
            lappend unit_cells($owner) $cell
        }
    }
}
foreach prefix $unit_prefixes {
    if {![info exists unit_cells($prefix)]} continue
    set ends [get_pins -of_objects $unit_cells($prefix) -filter "direction == input && is_clock == false"]
    if {![llength $ends]} continue
    foreach cell [get_fanin -to $ends -only_cells] {
        set name [get_full_name $cell]
        if {[dict exists $named $name]} continue
        if {[get_property $cell is_macro]} continue
        set master [get_property $cell ref_name]
        if {[string match DFF* $master] || [string match SDF* $master]} continue
        dict set named $name 1
        incr unit_count($prefix,logic)
    }
}
foreach cell $logic {
    if {![dict exists $named [get_full_name $cell]]} {
        incr unit_count(top,logic)
    }
}

# Counts file
set file [open $out_dir/synth_counts.txt w]
puts $file "standard cells $std_count, flops [llength $flops], macros [llength $macros]"
foreach vt {R L SL} {
    set share [expr {100.0 * $vt_count($vt) / max(1, $std_count)}]
    puts $file [format "vt %-2s %7d cells %5.1f%%" $vt $vt_count($vt) $share]
}
puts $file ""
puts $file [format "%-12s %7s %7s %7s" domain flops logic cells]
foreach domain [concat $domains crossing none] {
    set flop_count $domain_count($domain,flops)
    set logic_count $domain_count($domain,logic)
    puts $file [format "%-12s %7d %7d %7d" $domain $flop_count $logic_count [expr {$flop_count + $logic_count}]]
}
puts $file ""
puts $file [format "%-26s %7s %7s %7s %7s" unit flops logic macros cells]
foreach prefix [concat $unit_prefixes top] {
    set flop_count $unit_count($prefix,flops)
    set logic_count $unit_count($prefix,logic)
    set macro_count $unit_count($prefix,macros)
    set total [expr {$flop_count + $logic_count + $macro_count}]
    puts $file [format "%-26s %7d %7d %7d %7d" $prefix $flop_count $logic_count $macro_count $total]
}
close $file

# Worst paths inside each clock domain
# Crossings are left out, since their set_max_delay bounds are far from binding.
set file [open $out_dir/synth_paths.txt w]
close $file
foreach clock [concat $domains scan_clk] {
    set file [open $out_dir/synth_paths.txt a]
    puts $file "## $clock"
    close $file
    set domain_clock [get_clocks $clock]
    report_checks -from $domain_clock -to $domain_clock -path_count 20 -format end >> $out_dir/synth_paths.txt
    report_checks -from $domain_clock -to $domain_clock -path_count 3 >> $out_dir/synth_paths.txt
}
