# Hand-off constraints of one mode, with the port budgets resolved on the routed block

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

set handoff_dir [file normalize [setting_from_env HANDOFF_DIR $root/build/handoff]]
set odb_file [setting_from_env HANDOFF_ODB $result_dir/final.odb]
set mode [setting_from_env HANDOFF_MODE func]

# The port budgets follow the mean clock arrival at the port registers over
# the three corners. The helper that finds it reads every scene of the
# session, so each mode is written from a session of its own.
read_libs {SS TT FF}
read_db $odb_file
read_spef $handoff_dir/spef/${design}_ss.spef
set ::clock_tree_built 1
read_sdc $constraint_dir/$mode.sdc

# The written driving cells name the slow library, which would stop a session
# at another corner, so the library is taken off.
set sdc_file $handoff_dir/sdc/$mode.sdc
file mkdir $handoff_dir/sdc
write_sdc $sdc_file
set file [open $sdc_file]
set text [read $file]
close $file
set file [open $sdc_file w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $file
puts "Handoff: sdc/$mode.sdc"
