# Settings and procedures of release 1.3's stages on the 1.2 GHz grade's routed database

source [file join [file dirname [info script]] .. eco common.tcl]

# The fix routes on the layers below M5 alone, so that the masks of V4 and
# M5 to M9 stay those of release 1.2.
set fix_bottom_layer M2
set fix_top_layer M4
set eco_edits [setting_from_env MUTE_EDITS $root/build/mute/edits.json]

proc read_edits {} {
    if {[catch {package require json}]} {
        lappend ::auto_path {*}[exec tclsh << {puts $auto_path}]
        package require json
    }
    set file [open $::eco_edits]
    set edits [json::json2dict [read $file]]
    close $file
    return $edits
}

# A stage that starts from a DEF
# Routed wiring is passed between sessions as DEF, because the scratch
# session that routes the fix reads a DEF.
proc open_def_stage {def_file} {
    read_libs $::eco_corners
    read_lefs
    read_def $def_file
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}
