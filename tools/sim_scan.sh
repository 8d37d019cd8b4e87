#!/bin/sh
# Scan shift simulation of a stitched netlist in poppy: tools/sim_scan.sh NETLIST
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_WORK:-$root/build/checks/scan}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

# The newest netlist of the layout flow that holds scan flops, unless one is
# named
netlist=${1:-}
if [ -z "$netlist" ]; then
    for file in $(ls -t "$root"/build/pnr/*.v 2>/dev/null); do
        if grep -q "SDFH" "$file"; then
            netlist=$file
            break
        fi
    done
fi
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no stitched netlist ${netlist:-in build/pnr}"

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Clock periods of the configuration
design=${DESIGN_JSON:-$root/design.json}
period=$(python3 "$root/tests/clock_periods.py" "$design" --svh "$work/clock_periods.svh" 2>&1) || fail "$period"

python3 "$root/tests/scan/scan_setup.py" "$netlist" "$work" > "$work/setup.log" 2>&1 ||
    fail "setup: $(tail -1 "$work/setup.log")"

{
    for file in "$models"/asap7sc7p5t_*.v "$models/empty.v"; do
        echo "$file"
    done
    ls "$root"/tb/models/*.sv
    echo "$work/netlist.v"
    echo "$root/tests/scan/scan_tb.sv"
} > "$work/files.f"

log=$work/scan.log
timeout 3600 poppy sim -f "$work/files.f" --top scan_tb --timescale 1ns/1ps \
    -notimingchecks -sdf "typ:scan_tb.dut=$work/unit_delay.sdf" +incdir+"$work" \
    --threads 4 --seed 1 > "$log" 2>&1
status=$?

lengths=$(sed -n 's/^chain *[0-9]*: *\([0-9]*\) flops.*/\1/p' "$work/setup.log" | sort -n | sed -n '1p;$p' | paste -sd- -)
if [ $status -eq 0 ] && grep -q "^SCAN PASS" "$log"; then
    echo "SCAN PASS: 16 chains of $lengths flops shift before and after a capture ($netlist)"
else
    failed=$(grep -c "FAILED" "$log")
    fail "exit $status, $failed chains failed, $(grep -m1 -E '^ERROR' "$log" | cut -c1-160), log $log"
fi
