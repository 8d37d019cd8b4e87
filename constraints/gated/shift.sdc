# Clock-gated layouts of the 1.2 GHz grade. Scan shift mode, as in
# constraints/g12/shift.sdc, with the test enable of the data clock gates at 0
source [file join [file dirname [info script]] .. g12 shift.sdc]

# Data clock gates
# scan_en holds each gate's test enable (SE) at 1 in shift, and the timer
# passes no clock edge through a gate whose enable is a constant 1, which
# would leave every register behind a gate, and the chain links out of them,
# untimed. We hold SE at 0 instead and leave the functional enable free, so
# the gate is timed as a gate that may pass every edge. The cells, wires and
# clock edges are the ones that shift uses, since a gate passes every edge
# while SE is 1. The controllers' own gates (u_occ_*.u_gate) keep the case
# of shift.sdc.
set data_gates [get_cells -hierarchical *.u_gate_*.u_icg]
if {[llength $data_gates] == 0} {
    error "shift.sdc: no data clock gate (*.u_gate_*.u_icg) in this netlist"
}
set_case_analysis 0 [get_pins -of_objects $data_gates -filter "lib_pin_name == SE"]
