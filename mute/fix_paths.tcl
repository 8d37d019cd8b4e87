# Worst setup and hold paths through the fix's spare cells, every mode and corner

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads
open_eco_stage final
add_eco_modes $result_dir/final.spef

set edits [read_edits]
set pins {}
foreach name [dict get $edits used] {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
            break
        }
    }
}
set pins [lsort -unique [concat {*}$pins]]
puts "Fix: [llength $pins] spare outputs"

foreach scene [get_scenes] {
    set name [get_name $scene]
    if {![string match {*_*} $name]} {
        continue
    }
    foreach {delay kind} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -scenes $name -through $pins -group_path_count 1]
        if {![llength $paths]} {
            continue
        }
        set path [lindex $paths 0]
        puts [format "Fix: scene %-10s %-5s %8.1f ps  %s -> %s" $name $kind [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
