# Pin changes of the fix on the 1.2 routed database: spares released from their ties

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
read_db $eco_base

# Connections
# Gates, tie cells and tie nets of the spares are dont_touch, so each is
# cleared before its pins change. A pin already on its net keeps its wire.
set edits [read_edits]
set changed {}
set created 0
foreach connection [dict get $edits connections] {
    lassign $connection inst_name pin_name net_name
    set inst [find_inst $inst_name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "no pin $pin_name on $inst_name"
    }
    set net [[block] findNet [db_name $net_name]]
    if {$net eq "NULL"} {
        set net [[block] findNet $net_name]
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $net_name]
        incr created
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq [$net getName]} {
        continue
    }
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend changed [$old getName]
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend changed [$net getName]
}

set changed [lsort -unique $changed]

# Wires of the changed nets
foreach name $changed {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength [dict get $edits used]] spares used, $created nets created, [llength $changed] nets to route"
write_net_list 1_edit $changed
save_stage 1_edit
