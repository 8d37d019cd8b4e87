#!/bin/sh
# Testbench run in poppy on a source tree with its own design.json: tools/sim_bench.sh ROOT TEST LOG
set -u

root=$(cd "$1" && pwd)
test_name=$2
log=$3
files=${log%.log}.f
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

python3 - "$root" > "$files" <<'PYTHON' || { echo "cannot read $root/design.json" > "$log"; exit 1; }
import json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
for name in design["files"] + design["bench"]["files"]:
    print(os.path.join(root, name))
print("--top " + design["bench"]["top"])
print("--period %s" % float(design["clocks"][0]["period_ns"]))
PYTHON
for file in "$models"/asap7sc7p5t_*.v; do
    echo "-v $file"
done >> "$files"

# The first clock's period goes last, as sign-off gives it to every run
top=$(sed -n 's/^--top //p' "$files")
period=$(sed -n 's/^--period //p' "$files")
sed -i '/^--top /d; /^--period /d' "$files"
timeout 600 poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads 4 --seed 1 "+test=$test_name" \
    "+period_ns=$period" > "$log" 2>&1
