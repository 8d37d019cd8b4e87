#!/bin/sh
# Clock controller simulation of the routed netlist in poppy: tools/sim_occ.sh NETLIST DEF SPEF
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
layout=${2:-}
spef=${3:-}
work=${OCC_WORK:-$root/build/checks/occ}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
run_timeout=${OCC_TIMEOUT:-600}

fail() {
    echo "OCC FAIL: $*"
    exit 1
}

for input in "$netlist" "$layout" "$spef"; do
    [ -n "$input" ] && [ -f "$input" ] || fail "missing input '$input' (netlist, DEF and SPEF of the routed layout)"
done
rm -rf "$work"
mkdir -p "$work/ss" "$work/ff"
work=$(cd "$work" && pwd)

# Clock periods of the configuration
# The clk_dsm phases against clk_bb were chosen at a clk_dsm period of 888.9 ps
# and are scaled with the configured period, so that each stays inside one
# clk_dsm period.
design=${DESIGN_JSON:-$root/design.json}
scaled_phases=$(python3 "$root/tests/clock_periods.py" "$design" --svh "$work/clock_periods.svh" \
    --phases-ps 0 200 650 2>&1) || fail "$scaled_phases"

# SDF at SS and FF, one OpenSTA session each, unless OCC_SS_SDF or
# OCC_FF_SDF names a ready file
start=$(date +%s)
for corner in ss ff; do
    case $corner in
        ss) given=${OCC_SS_SDF:-} ;;
        ff) given=${OCC_FF_SDF:-} ;;
    esac
    if [ -n "$given" ]; then
        [ -s "$given" ] || fail "$corner: no SDF $given"
        cp "$given" "$work/$corner/layout.sdf"
        echo "$corner: SDF taken from $given" > "$work/$corner/sdf.log"
        continue
    fi
    SDF_CORNER=$corner SDF_NETLIST=$netlist SDF_SPEF=$spef SDF_FILE=$work/$corner/layout.sdf \
        timeout "$run_timeout" sta -threads 4 -no_init -no_splash -exit "$root/scripts/write_sdf.tcl" \
        > "$work/$corner/sdf.log" 2>&1
    status=$?
    log=$work/$corner/sdf.log
    grep -q "^SDF PASS" "$log" && [ $status -eq 0 ] && [ -s "$work/$corner/layout.sdf" ] ||
        fail "$corner SDF: exit $status, $(grep -m1 -E '^Error|SDF FAIL' "$log" || tail -1 "$log")"
done
echo "SDF written in $(( $(date +%s) - start )) s" > "$work/times.log"

python3 "$root/tests/occ/occ_setup.py" "$netlist" "$layout" "$work" ss ff > "$work/setup.log" 2>&1 ||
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

# Annotation as the simulator reports it
# Every SDF cell must match an instance and every IOPATH and INTERCONNECT must
# be applied. The unit-delay SDF has no wires. Output ports take their
# INTERCONNECT only with -sdf_port_wires.
annotated() {
    line=$(grep -m1 '^\[sdf\]' "$1") || return 1
    ! grep -q "entries were not applied" "$1" || return 1
    for pattern in "(0 not found, 0 CELLTYPE mismatch)" "negative delays clamped 0;" "skipped constructs 0;" \
        "parse errors 0;"; do
        case $line in *"$pattern"*) ;; *) return 1 ;; esac
    done
    echo "$line" | grep -Eq "IOPATH ([1-9][0-9]*) \(\1 applied\)" || return 1
    wires="[1-9][0-9]*"
    [ "$2" = unit ] && wires="0"
    echo "$line" | grep -Eq "INTERCONNECT/PORT ($wires) \(\1 applied, 0 unresolved\)" || return 1
    case $line in
        *coverage:*)
            echo "$line" |
                grep -Eq "coverage: ([0-9]+) of \1 annotatable instances fully annotated \(0 partial, 0 not" ||
                return 1 ;;
    esac
}

# Runs: the unit-delay SDF, then SS (late delays) and FF (early delays),
# each with clk_dsm at every phase against clk_bb, in ps
phases=${OCC_PHASES:-$scaled_phases}
passed=0
runs=0
for corner in unit ss ff; do
    case $corner in
        unit) sdf="typ:occ_tb.dut=$work/unit_delay.sdf" ;;
        ss) sdf="max:occ_tb.dut=$work/ss/sim.sdf" ;;
        ff) sdf="min:occ_tb.dut=$work/ff/sim.sdf" ;;
    esac
    for phase in $phases; do
        runs=$((runs + 1))
        log=$work/$corner/phase_$phase.log
        start=$(date +%s)
        timeout "$run_timeout" poppy sim -f "$work/files.f" --top occ_tb --timescale 1ns/1ps \
            -notimingchecks -sdf_port_wires -sdf "$sdf" +incdir+"$work/$corner" +incdir+"$work" \
            --threads 4 --seed 1 +dsm_phase_ps="$phase" > "$log" 2>&1
        status=$?
        echo "$corner phase $phase: $(( $(date +%s) - start )) s, exit $status" >> "$work/times.log"
        problem=""
        if [ $status -eq 124 ]; then
            problem="timed out after $run_timeout s"
        elif ! annotated "$log" $corner; then
            problem="SDF not fully annotated: $(grep -m1 '^\[sdf\]' "$log" | cut -c1-300 || echo 'no [sdf] line')"
        elif [ "$(grep -c '^PROBE ' "$log")" -ne 12 ] || [ "$(grep -c '^PHASES ' "$log")" -ne 60 ]; then
            problem="missing PROBE or PHASES lines"
        elif [ $status -ne 0 ] || ! grep -q "^OCC PASS" "$log" || grep -q "OCC FAIL" "$log"; then
            problem="exit $status, $(grep -m1 -E '^ERROR|OCC FAIL' "$log" || tail -1 "$log")"
        fi
        if [ -z "$problem" ]; then
            passed=$((passed + 1))
        else
            echo "$corner, clk_dsm phase $phase ps: $problem"
        fi
    done
done

# Shortest high and low phases by corner, clock, probe kind and stage, over
# the probes of that kind and all phases
awk '
    /^PHASES / {
        key = $2 " " substr($3, 1, index($3, "_") - 1) " " $4 " " $5
        if (!(key in high) || ($7 >= 0 && ($7 < high[key] || high[key] < 0))) high[key] = $7
        if (!(key in low) || ($9 >= 0 && ($9 < low[key] || low[key] < 0))) low[key] = $9
        if (!(key in order)) order[key] = ++count
    }
    END {
        printf "%-6s %-6s %-7s %-14s %10s %10s\n", "corner", "clock", "probes", "stage", "high ps", "low ps"
        for (key in order) sorted[order[key]] = key
        for (i = 1; i <= count; i++) {
            split(sorted[i], part, " ")
            printf "%-6s %-6s %-7s %-14s %10s %10s\n", part[1], part[2], part[3], part[4], high[sorted[i]],
                low[sorted[i]]
        }
    }' "$work"/unit/phase_*.log "$work"/ss/phase_*.log "$work"/ff/phase_*.log > "$work/phases.txt"

[ $runs -gt 0 ] || fail "no clk_dsm phase given"
[ $passed -eq $runs ] || fail "$passed of $runs runs passed, logs in $work"
echo "OCC PASS: $runs runs (unit delays, SS and FF SDF; clk_dsm at $phases ps), 12 probes each," \
    "shortest phases in $work/phases.txt"
