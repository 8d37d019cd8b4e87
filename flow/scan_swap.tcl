# Scan flop swap: every flop outside the clock controllers takes its scan twin

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_stage 2_pdn

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]

# Scan input tie
# SI pins hang on one tie-low net until the chains are stitched after global
# placement, which removes the tie again.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create [block] $tie_master scan_tie_low]
set tie_net [odb::dbNet_create [block] scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap
# ASAP7's scan flops have QN only, like the DFFHQN flops that synthesis uses,
# so each swap keeps the cell's polarity and every chain inverts at each stage.
set excluded_pattern "^([join $scan_excluded |])\[./\]"
set swapped 0
set kept 0
set missing {}
set swaps {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[regexp $excluded_pattern [$inst getName]]} {
        incr kept
        continue
    }
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> function flavour]
        || ![dict exists $scan_twin $function]} {
        lappend missing [$inst getName]/[$master getName]
        continue
    }
    lappend swaps $inst [$db findMaster [dict get $scan_twin $function]$flavour]
}
if {[llength $missing]} {
    error "flops without a scan twin: [lrange $missing 0 9] ([llength $missing] in all)"
}

# The twin has two more pins, which swapMaster refuses, so each flop is made
# anew under the same name with the same nets.
foreach {inst twin} $swaps {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}
global_connect
puts "Scan swap: $swapped flops swapped, $kept kept in the clock controllers"

save_stage 3_scan_swap
