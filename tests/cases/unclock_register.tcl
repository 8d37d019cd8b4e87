# The flow's count of unclocked endpoints on a copy of the clock tree stage
# with one register's clock pin taken off, which must stop with an error

source [file join [file dirname [info script]] .. .. flow common.tcl]
set_thread_count $threads
open_stage 7_cts $hold_corners
read_constraints
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
add_signoff_modes

set register [[block] findInst {u_chan_a.u_bb_ctrl.fcw\[0\]$_SDFFE_PP0P_}]
if {$register eq "NULL"} {
    error "no register u_chan_a.u_bb_ctrl.fcw\[0\] in 7_cts"
}
[$register findITerm CLK] disconnect
set result_dir [file join $result_dir unclocked-fault]
file mkdir $result_dir
if {![catch {report_unclocked Fault} message]} {
    error "the count passed a register without a clock"
}
puts "Fault: $message"
