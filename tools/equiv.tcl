# Equivalence of a netlist with the RTL: tclsh tools/equiv.tcl NETLIST WORK_DIR STAGES_DIR RTL_FILES..

lassign $argv netlist work_dir stages_dir
set rtl_files [lrange $argv 3 end]
source [file join [file dirname [info script]] libraries.tcl]
set libraries [concat [cell_libraries {RVT LVT SLVT}] $macro_libraries]

# Work folder
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with its inputs one level below.
file mkdir $work_dir
set work_dir [file normalize $work_dir]
while {![catch {file readlink $work_dir} target]} {
    set work_dir [file normalize [file join [file dirname $work_dir] $target]]
}
set netlist [file normalize $netlist]
set stages_dir [file normalize $stages_dir]
set rtl_files [lmap file $rtl_files {file normalize $file}]
cd $work_dir
file delete -force in report.json eqcheck.log
file mkdir in
file copy $stages_dir in/stages

# Reference without the scan outputs
# The RTL drives scan_out low, while the stitched netlist drives it from the
# chains. Both sides drop the port and hold scan_en at 0.
set command [list gatesyn ref --top rueda_dtx --threads 4 -o in/ref.v --findings in/ref.findings --remove-port scan_out]
foreach file $libraries {
    lappend command --lib $file
}
exec {*}$command {*}$rtl_files >@ stdout 2>@ stderr

# Netlist copy without the scan outputs
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {,\s*scan_out\M} $header "" header]} {
    puts stderr "equiv: no scan_out port in the header of $netlist"
    exit 5
}
if {![regsub {output\s+\[15:0\]\s+scan_out\s*;} $body "wire \[15:0\] scan_out;" body]} {
    puts stderr "equiv: no scan_out declaration in $netlist"
    exit 5
}

# Cells without a logic view
# A layout netlist may list taps, fillers and decaps, which have no Liberty.
set physical {\n\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);}
set removed [regsub -all $physical $body "" body]
if {$removed} {
    puts "equiv: $removed tap, filler and decap instances left out"
}
set channel [open in/net.v w]
puts -nonewline $channel $header$body
close $channel

# Unknown values in the reference
# Where the RTL leaves a value open (x, undriven, full_case), the netlist may
# take any value there.
set golden_x free
set channel [open in/ref.findings]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel

# Job
set quoted [lmap file $libraries {string cat ' $file '}]
set channel [open job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'rueda_dtx'"
puts $channel "verilog_design2_top: 'rueda_dtx'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk_dsm', 'clk_bb', 'clk_ring', 'scan_clk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: 4"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel

# Proof
# Only exit 0 is a pass; 2 means no answer within the budget.
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
    set code 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set code [lindex [dict get $options -errorcode] 2]
    }
    puts stderr "equiv: eqcheck exit $code, $netlist is not proved equal to the RTL: $result"
    exit $code
}
puts "equiv: $netlist is equal to the RTL"
