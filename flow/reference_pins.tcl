# Pins of a released layout, for a grade that must drop into the same place
# in the chip. The table holds name, layer, centre, width and height in um.

set file [open $pin_reference]
set lines [split [read $file] \n]
close $file

set copied 0
foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 6} {
        error "unread line in $pin_reference: $line"
    }
    lassign $line name layer x y width height
    if {[[block] findBTerm $name] eq "NULL"} {
        error "$name of $pin_reference is no port of this design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr copied
}

set signal_ports 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$copied != $signal_ports} {
    error "$copied pins in $pin_reference for $signal_ports ports"
}
puts "Power grid: $copied pins placed from $pin_reference"
