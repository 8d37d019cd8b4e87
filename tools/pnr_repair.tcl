# laypnr's own option of setup repair, for flow/common.tcl's repair_setup
#
# Before detailed routing, laypnr's setup repair sizes every cell for slack
# and area, on paths that meet as well (RSZ-9969). -few_cells cuts it to the
# steps that change a few cells at a time, each timed; the flow's
# setup_repair_scope "failing" asks for it.

if {$setup_repair_scope ni {all failing}} {
    error "setup_repair_scope is '$setup_repair_scope', not all or failing"
}
set repair_setup_options [expr {$setup_repair_scope eq "failing" ? {-few_cells} : {}}]
