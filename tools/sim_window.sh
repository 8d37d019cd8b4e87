#!/bin/sh
# Workload run in poppy with a probe as a second top: tools/sim_window.sh DESIGN PROBE LOG [NETLIST]
# DESIGN is a design.json whose paths start at the project's root. A NETLIST
# takes the place of its RTL, with WINDOW_NETLIST defined for the probe.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
probe=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
log=$3
netlist=${4:-}
files=${log%.log}.f
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

mkdir -p "$(dirname "$log")"

# The kit's cell models are RVT only. The other flavours share their
# function, so the netlist's copy takes the RVT names.
if [ -n "$netlist" ]; then
    copy=${log%.log}_netlist.v
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$copy" || exit 1
    netlist=$copy
fi
python3 - "$root" "$design" "$netlist" > "$files" <<'PYTHON' || { echo "cannot read $design" > "$log"; exit 1; }
import json, os, sys
root, netlist = sys.argv[1], sys.argv[3]
design = json.load(open(sys.argv[2]))
sources = [netlist] if netlist else design["files"]
if netlist:
    print("+define+WINDOW_NETLIST")
    print("-nospecify")
for name in sources + design["bench"]["files"]:
    print(os.path.join(root, name))
print("--top " + design["bench"]["top"])
print("--period %s" % float(design["clocks"][0]["period_ns"]))
PYTHON
echo "$probe" >> "$files"
for file in "$models"/asap7sc7p5t_*.v "$models/empty.v"; do
    echo "-v $file"
done >> "$files"

# The first clock's period goes last, as sign-off gives it to every run
top=$(sed -n 's/^--top //p' "$files")
period=$(sed -n 's/^--period //p' "$files")
sed -i '/^--top /d; /^--period /d' "$files"
cd "$root" || exit 1
timeout 1800 poppy sim -f "$files" --top "$top" --top window_probe --timescale 1ns/1ps --threads 4 --seed 1 \
    +test=workload "+period_ns=$period" > "$log" 2>&1
