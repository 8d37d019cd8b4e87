# Hand-off timing view of the routed block at one corner

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

set handoff_dir [file normalize [setting_from_env HANDOFF_DIR $root/build/handoff]]
set odb_file [setting_from_env HANDOFF_ODB $result_dir/final.odb]
set corner [setting_from_env HANDOFF_CORNER ss]

# Each corner gets a session of its own. Written from a session with all
# three corners loaded, the FF view came out with the SS minimum periods.
read_libs [list [string toupper $corner]]
read_db $odb_file
read_sdc $handoff_dir/sdc/timing_views.sdc
read_spef $handoff_dir/spef/${design}_$corner.spef

file mkdir $handoff_dir/lib
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/lib/${design}_$corner.lib
puts "Handoff: lib/${design}_$corner.lib"
