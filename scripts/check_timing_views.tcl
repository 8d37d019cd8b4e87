# Hold the block's Liberty views to the final netlist, the func mode arcs and the corner order

source [file join [file dirname [info script]] .. flow settings.tcl]

set netlist [setting_from_env HANDOFF_NETLIST $root/build/handoff/$design.v]
set view_files [setting_from_env HANDOFF_LIBS [lmap corner {ss tt ff} {
    string cat $root/build/handoff/lib/${design}_$corner.lib
}]]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc finish {summary} {
    if {[llength $::failures] > 0} {
        foreach message $::failures {
            puts "timing views: $message"
        }
        puts "FAIL timing views: [llength $::failures] faults in [join $::view_files {, }]"
        exit 1
    }
    puts "PASS timing views: $summary"
    exit 0
}

# Views, one corner each
# The corner is taken from the file name and must match the library's name.
set corners {}
foreach file $view_files {
    if {![regexp "${design}_(ss|tt|ff)\\.lib\$" $file -> corner]} {
        fail "$file names no corner"
        continue
    }
    dict set corners $corner $file
}
foreach corner {ss tt ff} {
    if {![dict exists $corners $corner]} {
        fail "no view for corner $corner"
    }
}
if {[llength $failures] > 0} {
    finish ""
}
define_corners {*}[dict keys $corners]
dict for {corner file} $corners {
    if {[catch {read_liberty -corner $corner $file} message]} {
        fail "$file does not read: $message"
    } elseif {[llength [get_lib_cells -quiet ${design}_$corner/$design]] != 1} {
        fail "$file has no cell ${design}_$corner/$design"
    }
}
if {[llength $failures] > 0} {
    finish ""
}

# Arcs expected in func mode
# Each port names the clock of its arcs, or chain for a scan port, whose
# clock is that of its chain's domain. test_mode and scan_en are constants in
# func mode and have none. The resets keep no hold check, because their paths
# are bounded by set_max_delay with the hold check taken off.
set expected {
    clk_dsm    clock
    clk_bb     clock
    clk_ring   clock
    scan_clk   clock
    dfe_a_*    {setup clk_bb hold clk_bb}
    dfe_b_*    {setup clk_bb hold clk_bb}
    ring_in*   {setup clk_ring hold clk_ring}
    rst_bb_n   {setup clk_bb}
    rst_dsm_n  {setup clk_dsm}
    rst_ring_n {setup clk_ring}
    pulse_*    {output clk_dsm}
    ring_out*  {output clk_ring}
    scan_in*   {setup chain hold chain}
    scan_out*  {output chain}
    scan_en    {}
    test_mode  {}
}
set clock_roles {width period {min clock tree path} {max clock tree path}}
set role_names {setup setup hold hold {Reg Clk to Q} output}

# Direction, clock flag and the arcs that end on each port of a view
proc port_arcs {corner} {
    set library ${::design}_$corner
    set ports {}
    foreach pin [get_lib_pins $library/$::design/*] {
        if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
            dict set ports [get_name $pin] [list [get_property $pin direction] [get_property $pin is_clock] {}]
        }
    }
    foreach arc_set [[get_lib_cells $library/$::design] timing_arc_sets] {
        set to [get_name [$arc_set to]]
        set from [expr {[$arc_set from] eq "NULL" ? "" : [get_name [$arc_set from]]}]
        set role [$arc_set role]
        if {[dict exists $::role_names $role]} {
            set role [dict get $::role_names $role]
        }
        set arcs [lindex [dict get $ports $to] 2]
        if {[list $role $from] ni $arcs} {
            lappend arcs [list $role $from]
        }
        dict set ports $to [lreplace [dict get $ports $to] 2 2 $arcs]
    }
    return $ports
}

set chain_clocks {}
dict for {corner file} $corners {
    set ports [port_arcs $corner]
    dict set view_ports $corner [lsort [dict keys $ports]]
    dict for {name port} $ports {
        lassign $port direction is_clock arcs
        set matched 0
        foreach {pattern rule} $expected {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {!$matched} {
            fail "$corner: $name is not a port of the block"
            continue
        }
        set wanted_direction [expr {"output" in $rule ? "output" : "input"}]
        if {$direction ne $wanted_direction} {
            fail "$corner: $name is an $direction, not an $wanted_direction"
        }

        set roles [lmap arc $arcs {lindex $arc 0}]
        if {$rule eq "clock"} {
            set others {}
            foreach role $roles {
                if {$role ni $clock_roles} {
                    lappend others $role
                }
            }
            if {!$is_clock || "width" ni $roles || "max clock tree path" ni $roles || [llength $others] > 0} {
                fail "$corner: clock $name has arcs [join [lsort -unique $roles] {, }] and clock flag $is_clock"
            }
            continue
        }

        # A scan port takes the clock of its own arcs, which must be one
        # functional clock, the same at both ends of the chain.
        if {"chain" in $rule} {
            set clocks [lsort -unique [lmap arc $arcs {lindex $arc 1}]]
            if {[llength $clocks] != 1 || $clocks ni $functional_clocks} {
                fail "$corner: $name has arcs from {[join $clocks {, }]}"
                continue
            }
            set chain [regsub {^scan_(in|out)} $name {}]
            if {[dict exists $chain_clocks $corner $chain] && [dict get $chain_clocks $corner $chain] ne $clocks} {
                fail "$corner: chain $chain runs on [dict get $chain_clocks $corner $chain] and $clocks"
            }
            dict set chain_clocks $corner $chain $clocks
            set rule [string map [list chain $clocks] $rule]
        }
        set wanted [lsort [lmap {role clock} $rule {list $role $clock}]]
        if {[lsort $arcs] ne $wanted} {
            fail "$corner: $name has arcs {[join [lsort $arcs] {, }]}, func mode expects {[join $wanted {, }]}"
        }
    }
}

# Chains by domain
# The 16 chains are split 11 clk_dsm, 4 clk_bb and 1 clk_ring.
dict for {corner file} $corners {
    set domains {}
    if {[dict exists $chain_clocks $corner]} {
        foreach clock [dict values [dict get $chain_clocks $corner]] {
            dict incr domains $clock
        }
    }
    foreach {clock chains} {clk_dsm 11 clk_bb 4 clk_ring 1} {
        set counted [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : 0}]
        if {$counted != $chains} {
            fail "$corner: $counted scan chains on $clock, not $chains"
        }
    }
}

# Clock-to-output across corners
# The view stands as one instance in a small design of its own, with its
# clocks propagated, so that the arcs count the block's clock tree.
set wrapper_ports {}
set declarations {}
set connections {}
foreach pin [get_lib_pins ${design}_ss/$design/*] {
    if {[$pin is_bus_bit] || [$pin is_pwr_gnd]} {
        continue
    }
    set name [get_name $pin]
    set range ""
    if {[$pin is_bus]} {
        set bits [lmap bit [get_lib_pins ${design}_ss/$design/$name\[*\]] {
            regsub {.*\[(\d+)\]$} [get_name $bit] {\1}
        }]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend wrapper_ports $name
    lappend declarations "  [get_property $pin direction] $range$name;"
    lappend connections "    .$name\($name\)"
}
set output [file tempfile wrapper_file /tmp/view_check.v]
puts $output "module view_check([join $wrapper_ports {, }]);"
puts $output [join $declarations \n]
puts $output "  $design u_block (\n[join $connections ,\n]\n  );"
puts $output "endmodule"
close $output
read_verilog $wrapper_file
file delete $wrapper_file
link_design view_check

set ss_ports [port_arcs ss]
dict for {name port} $ss_ports {
    if {[lindex $port 1]} {
        create_clock -name $name -period 10000 [get_ports $name]
    }
}
set_propagated_clock [all_clocks]
set outputs {}
dict for {name port} $ss_ports {
    foreach arc [lindex $port 2] {
        if {[lindex $arc 0] eq "output"} {
            set_output_delay 0 -clock [lindex $arc 1] [get_ports $name]
            dict set outputs $name [lindex $arc 1]
            break
        }
    }
}
if {[dict size $outputs] == 0} {
    fail "no output with a clock-to-output arc"
}
set worst {}
dict for {name clock} $outputs {
    set arrivals {}
    foreach corner {ss tt ff} {
        set path [find_timing_paths -to [get_ports $name] -corner $corner -path_delay max]
        if {[llength $path] != 1} {
            fail "$corner: no path to $name"
            continue
        }
        dict set arrivals $corner [get_property [lindex [get_property $path points] end] arrival]
    }
    if {[dict size $arrivals] < 3} {
        continue
    }
    puts [format "clock-to-output %-14s %-8s SS %6.1f TT %6.1f FF %6.1f ps" $name $clock \
              [dict get $arrivals ss] [dict get $arrivals tt] [dict get $arrivals ff]]
    if {[dict get $arrivals ff] >= [dict get $arrivals ss]} {
        fail [format "clock-to-output of %s is %.1f ps at FF, not below %.1f ps at SS" \
                  $name [dict get $arrivals ff] [dict get $arrivals ss]]
    }
    if {[dict get $arrivals tt] >= [dict get $arrivals ss] || [dict get $arrivals tt] <= [dict get $arrivals ff]} {
        fail [format "clock-to-output of %s is %.1f ps at TT, outside FF %.1f to SS %.1f ps" \
                  $name [dict get $arrivals tt] [dict get $arrivals ff] [dict get $arrivals ss]]
    }
    if {![dict exists $worst $clock] || [dict get $arrivals ss] > [dict get $worst $clock ss]} {
        dict set worst $clock [dict merge $arrivals [list port $name]]
    }
}

# Minimum period across corners
# Every clock with a period check is given a period of 1 ps, so that the
# report lists each one as a violation with its minimum period.
set period_clocks {}
dict for {name port} $ss_ports {
    if {[list period $name] in [lindex $port 2]} {
        create_clock -name $name -period 1 [get_ports $name]
        lappend period_clocks $name
    }
}
set_propagated_clock [all_clocks]
set periods {}
dict for {corner file} $corners {
    sta::redirect_string_begin
    report_check_types -min_period -violators -verbose -corner $corner
    set text [sta::redirect_string_end]
    foreach {match name period} [regexp -all -inline {Pin: u_block/(\S+)\s+\S+\s+period\s+-(\S+)\s+min period} $text] {
        dict set periods $name $corner $period
    }
}
foreach name $period_clocks {
    if {![dict exists $periods $name] || [dict size [dict get $periods $name]] < 3} {
        fail "no minimum period read for $name at every corner"
    } elseif {[dict get $periods $name ff] >= [dict get $periods $name ss]} {
        fail [format "minimum period of %s is %.1f ps at FF, not below %.1f ps at SS" \
                  $name [dict get $periods $name ff] [dict get $periods $name ss]]
    }
}

# Ports against the netlist
# Read last, because the netlist's module would stand in for the view's cell.
read_verilog $netlist
link_design $design
set netlist_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
dict for {corner names} $view_ports {
    foreach name $netlist_ports {
        if {$name ni $names} {
            fail "$corner: port $name of the netlist is missing"
        }
    }
    foreach name $names {
        if {$name ni $netlist_ports} {
            fail "$corner: port $name is no port of the netlist"
        }
    }
}

if {[llength $failures] > 0} {
    finish ""
}

# Worst clock-to-output of each clock, in ps
set summary "SS, TT and FF, [llength $netlist_ports] ports as in the netlist,\
arcs as func mode expects,\
minimum period [join [lmap name $period_clocks {format "%s SS %.0f FF %.0f" $name \
    [dict get $periods $name ss] [dict get $periods $name ff]}] {, }], clock-to-output"
dict for {clock arrivals} $worst {
    append summary [format " %s %s SS %.0f TT %.0f FF %.0f," $clock [dict get $arrivals port] \
                        [dict get $arrivals ss] [dict get $arrivals tt] [dict get $arrivals ff]]
}
finish "[string trimright $summary ,] ps"
