# Equivalence of release 1.4's netlist with the reference netlist, register by register with
# the clock gates read as enables:
#   tclsh tools/equiv_gates.tcl NETLIST WORK_DIR REFERENCE_NETLIST [STAGES_DIR..]

lassign $argv netlist work_dir reference
set stages_dirs [lmap dir [lrange $argv 3 end] {file normalize $dir}]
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
set reference [file normalize $reference]
cd $work_dir
file delete -force in report.json eqcheck.log
file mkdir in
set hints {}
foreach dir $stages_dirs {
    set hint in/stages[llength $hints]
    file copy $dir $hint
    lappend hints '$hint'
}

# Copies without the scan outputs
# Both netlists come from synthesis, where the RTL drives scan_out low. A
# layout netlist drives it from the chains, so the port is left out of both.
proc copy_netlist {source target} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set header_end [string first ";" $text]
    set header [string range $text 0 $header_end]
    set body [string range $text [expr {$header_end + 1}] end]
    if {![regsub {,\s*scan_out\M} $header "" header]} {
        puts stderr "equiv: no scan_out port in the header of $source"
        exit 5
    }
    if {![regsub {output\s+\[15:0\]\s+scan_out\s*;} $body "wire \[15:0\] scan_out;" body]} {
        puts stderr "equiv: no scan_out declaration in $source"
        exit 5
    }
    set physical {\n\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);}
    set removed [regsub -all $physical $body "" body]
    if {$removed} {
        puts "equiv: $removed tap, filler and decap instances left out of $source"
    }
    set channel [open $target w]
    puts -nonewline $channel $header$body
    close $channel
}
copy_netlist $reference in/ref.v
copy_netlist $netlist in/net.v

# Job
# Registers pair by name, so each register of 1.4 must take, at every edge of
# its own clock, the value that its namesake takes in the reference, with a
# closed clock gate read as a hold.
set quoted [lmap file $libraries {string cat ' $file '}]
set channel [open job.yaml w]
puts $channel "input_paths: \['in/ref.v', 'in/net.v'\]"
puts $channel "verilog_design1_top: 'rueda_dtx'"
puts $channel "verilog_design2_top: 'rueda_dtx'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "registers: paired"
puts $channel "clock_gates: as_enables"
puts $channel "clock: \['clk_dsm', 'clk_bb', 'clk_ring', 'scan_clk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
if {[llength $hints]} {
    puts $channel "hints: \[[join $hints {, }]\]"
}
puts $channel "threads: 4"
puts $channel "budget_wall_s: 3600"
puts $channel "max_reported_differences: 64"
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
    puts stderr "equiv: eqcheck exit $code, $netlist is not proved equal to $reference: $result"
    exit $code
}
puts "equiv: $netlist is equal to $reference register by register, with its clock gates as enables"
