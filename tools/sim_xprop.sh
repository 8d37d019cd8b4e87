#!/bin/sh
# Four-state simulation of the RTL after reset, in poppy: tools/sim_xprop.sh [FILE..]
# A FILE replaces the RTL file of the same name from DESIGN_JSON.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XPROP_WORK:-$root/build/checks/xprop}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "XPROP FAIL: $*"
    exit 1
}

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Clock periods of the configuration
design=${DESIGN_JSON:-$root/design.json}
period=$(python3 "$root/tests/clock_periods.py" "$design" --svh "$work/clock_periods.svh" 2>&1) || fail "$period"

# RTL as the configuration's design.json lists it, the kit's cell models for
# the wrappers, and the project's macro models
python3 - "$root" "$design" "$@" > "$work/files.f" <<'PYTHON' || fail "cannot read $design"
import json, os, sys
root = sys.argv[1]
replacements = {os.path.basename(f): os.path.abspath(f) for f in sys.argv[3:]}
design = json.load(open(sys.argv[2]))
for name in design["files"]:
    print(replacements.pop(os.path.basename(name), os.path.join(root, name)))
if replacements:
    sys.exit("no RTL file to replace with " + ", ".join(replacements.values()))
PYTHON
ls "$root"/tb/models/*.sv >> "$work/files.f"
echo "$root/tests/xprop/xprop_tb.sv" >> "$work/files.f"
while read -r file; do
    [ -f "$file" ] || fail "missing $file"
done < "$work/files.f"
for file in "$models"/asap7sc7p5t_*.v; do
    echo "-v $file"
done >> "$work/files.f"

log=$work/xprop.log
timeout 1800 poppy sim -f "$work/files.f" --top xprop_tb +incdir+"$work" --threads 4 --seed 1 > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^XPROP PASS" "$log"; then
    echo "XPROP PASS: $(grep -m1 'output samples' "$log"), outputs and registers known after every reset"
else
    fail "exit $status, $(grep -m1 -E '^ERROR|XPROP FAIL|error' "$log" | cut -c1-160), log $log"
fi
