# Clock gates beside their macros and at the centre of their registers
# Sourced by flow/place.tcl ahead of legalization.

set macro_gates 0
set register_gates 0
set largest_move 0.0
foreach gate [gate_instances] {
    lassign [$gate getLocation] old_x old_y
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set pin [gate_macro_pin $gate]
    if {$pin ne ""} {
        $gate swapMaster [[ord::get_db] findMaster $gate_macro_master]
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]

        # Just outside the macro edge that carries the clock pin
        set macro_box [[$pin getInst] getBBox]
        set pin_box [$pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
            set x [expr {[$macro_box xMin] - [um $gate_macro_gap] - $width}]
        } else {
            set x [expr {[$macro_box xMax] + [um $gate_macro_gap]}]
        }
        incr macro_gates
    } else {
        set sum_x 0
        set sum_y 0
        set sinks 0
        foreach iterm [[gate_output_net $gate] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr sum_x $sink_x
            incr sum_y $sink_y
            incr sinks
        }
        if {$sinks == 0} {
            error "clock gate [$gate getName] drives nothing"
        }
        set x [expr {$sum_x / $sinks}]
        set y [expr {$sum_y / $sinks}]
        incr register_gates
    }
    set core [[block] getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    set move [dbu_to_um [expr {abs($x - $old_x) + abs($y - $old_y)}]]
    set largest_move [expr {max($largest_move, $move)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
puts [format "Placement: %d clock gates beside their macros, %d at their registers, largest move %.1f um" \
          $macro_gates $register_gates $largest_move]
if {$macro_gates + $register_gates == 0} {
    error "no clock gates match $gate_pattern"
}
