#!/bin/sh
# Clock controller simulation of a netlist in poppy: tools/sim_occ.sh [NETLIST]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/syn/rueda_dtx.v}
work=${OCC_WORK:-$root/build/checks/occ}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "OCC FAIL: $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
python3 "$root/tests/occ/occ_setup.py" "$netlist" "$work" > "$work/setup.log" 2>&1 ||
    fail "setup: $(tail -1 "$work/setup.log")"

# Cell models of the kit as installed, with the project's macro models
{
    for file in "$models"/asap7sc7p5t_*.v "$models/empty.v"; do
        echo "$file"
    done
    ls "$root"/tb/models/*.sv
    echo "$work/netlist.v"
    echo "$root/tests/occ/occ_monitor.sv"
    echo "$root/tests/occ/occ_tb.sv"
} > "$work/files.f"

# clk_dsm phase against clk_bb, in ps
phases=${OCC_PHASES:-"0 200 650"}
passed=0
runs=0
for phase in $phases; do
    runs=$((runs + 1))
    log=$work/phase_$phase.log
    timeout 1800 poppy sim -f "$work/files.f" --top occ_tb --timescale 1ns/1ps \
        -notimingchecks -sdf "typ:occ_tb.dut=$work/unit_delay.sdf" +incdir+"$work" \
        --threads 4 --seed 1 +dsm_phase_ps="$phase" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^OCC PASS" "$log" && ! grep -q "OCC FAIL" "$log"; then
        passed=$((passed + 1))
    else
        echo "phase $phase ps: exit $status, $(grep -m1 -E '^ERROR|OCC FAIL' "$log" || tail -1 "$log")"
    fi
done

[ $passed -eq $runs ] || fail "$passed of $runs runs passed, logs in $work"
echo "OCC PASS: $runs runs, $(grep -h '^clk_bb_int' "$work"/phase_*.log | head -1); $(grep -h '^clk_dsm_int' "$work"/phase_*.log | head -1)"
