# Routing of the fix's nets in a scratch session, with every other wire held

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
read_lefs
read_def $result_dir/1_edit.def

# Held wires
# The router moves the neighbours of what it routes, whatever their wire type,
# so every other routed net becomes special here, with its shapes as special
# boxes, and only the fix's nets are left to route. Their wiring is spliced
# into the edited DEF afterwards; this session's DEF is not kept.
set changed [read_net_list 1_edit]
foreach name $changed {
    set routed($name) 1
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [info exists routed([$net getName])]} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO: $held nets held, [llength $changed] to route on $fix_bottom_layer-$fix_top_layer"

# Routing below M5
set_routing_layers -signal $fix_bottom_layer-$fix_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $fix_bottom_layer -top_routing_layer $fix_top_layer \
    -droute_end_iter $route_iterations -output_drc $result_dir/2_route_drc.rpt -verbose 1
puts "ECO: [detailed_route_num_drvs] violations left by the router"

# Second rounds
# Held wires leave the router little room to mend a marker between two fix
# nets, so the nets of each marker lose their wires and are routed again
# through a new global route, at most three times.
for {set round 1} {$round <= 3 && [detailed_route_num_drvs] > 0} {incr round} {
    set report [open $result_dir/2_route_drc.rpt]
    set marked {}
    while {[gets $report line] >= 0} {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach source $sources {
                if {[string match net:* $source]} {
                    lappend marked [string range $source 4 end]
                }
            }
        }
    }
    close $report
    set marked [lsort -unique $marked]
    global_route -start_incremental
    foreach name $marked {
        set wire [[find_net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $fix_bottom_layer -top_routing_layer $fix_top_layer \
        -droute_end_iter $route_iterations -output_drc $result_dir/2_route_drc.rpt -verbose 1
    puts "ECO: round $round, [llength $marked] nets routed again, [detailed_route_num_drvs] violations left"
}
write_def $result_dir/2_route_scratch.def
