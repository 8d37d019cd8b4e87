#!/bin/sh
# Clock gate activity of the RTL or a netlist in poppy: tools/sim_gating.sh [NETLIST]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
work=${GATING_WORK:-$root/build/checks/gating}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
run_timeout=${GATING_TIMEOUT:-1800}

fail() {
    echo "GATING FAIL: $*"
    exit 1
}

if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Clock periods of the configuration
design=${DESIGN_JSON:-$root/design.json}
period=$(python3 "$root/tests/clock_periods.py" "$design" --svh "$work/clock_periods.svh" 2>&1) || fail "$period"

# Probes and sources
# The RTL's gates and macros are found by walking its instances from the top,
# a netlist's by their flat names, which must name an ICG cell and a macro.
# The reference registers (the hub's synchronized resets and holds, bb_ctrl's
# run, source and state, dsm_ctrl's run) are flops of the same names.
setup_failed() {
    fail "setup: $(tail -1 "$work/setup.log")"
}

python3 - "$root" "$design" "$work" "$netlist" > "$work/setup.log" 2>&1 <<'PYTHON' || setup_failed
import glob, json, os, re, sys

root, design_path, work, source = sys.argv[1:]
sys.path.insert(0, os.path.join(root, "tests"))
import gate_sim, netlist

UNITS = [
    "u_playback.u_gate_ram0", "u_playback.u_gate_ram1", "u_playback.u_gate_ram2", "u_playback.u_gate_ram3",
    "u_nco.u_gate_ram", "u_fifo.u_gate_write", "u_fifo.u_gate_read", "u_plan.u_gate_ram",
    "u_bb_ctrl.u_gate_command", "u_bb_ctrl.u_gate_settings", "u_bb_ctrl.u_gate_plan", "u_bb_ctrl.u_gate_square",
    "u_playback.u_gate_window", "u_playback.u_gate_wdata", "u_nco.u_gate_wdata",
    "u_dsm_ctrl.u_gate_coefficients", "u_node.u_gate_readback",
    "u_playback.u_gate_datapath", "u_dfe.u_gate_datapath", "u_nco.u_gate_datapath", "u_mixer.u_gate_datapath",
    "u_align.u_gate_datapath", "u_dsm_ctrl.u_gate_datapath", "u_mixer.u_gate_delay",
    "u_align.u_gate_history_early", "u_align.u_gate_history_late", "u_align.u_gate_delay", "u_align.u_gate_sums"]
MACROS = {
    "u_playback.u_gate_ram%d" % k: ("u_playback.u_play_ram%d.u_macro" % k, "clk", "ce_in") for k in range(4)}
MACROS.update({
    "u_nco.u_gate_ram": ("u_nco.u_sine_ram.u_macro", "clk", "ce_in"),
    "u_fifo.u_gate_write": ("u_fifo.u_fifo_ram.u_macro", "wclk", "wen_in"),
    "u_fifo.u_gate_read": ("u_fifo.u_fifo_ram.u_macro", "rclk", "ren_in"),
    "u_plan.u_gate_ram": ("u_plan.u_plan_ram.u_macro", "clk", "ce_in")})
CHANNELS = ["u_chan_a", "u_chan_b"]
RESETS = ["u_reset_hub.u_rst_%s.u_sync_reset.stage2" % d for d in ("bb", "dsm", "ring")]
HOLDS = ["u_reset_hub.hold_%s" % d for d in ("bb", "dsm", "ring")]
RTL_RESETS = ["u_reset_hub.reset_%s" % d for d in ("bb", "dsm", "ring")]

with open(design_path) as handle:
    design = json.load(handle)
gates = ["%s.%s" % (c, u) for c in CHANNELS for u in UNITS]
files = []

if source:
    # Flat netlist: cells by name, registers by the flop that holds them
    flat = gate_sim.prepare(source, work)
    cells = {i.name: i for i in flat.instances}
    flops = {}
    for instance in flat.instances:
        if re.match(r"^(DFF|SDF)", instance.cell):
            flops.setdefault(re.sub(r"\$.*$", "", instance.name), instance)

    def cell(name, kind):
        if name not in cells:
            sys.exit("%s %s not found in %s" % (kind, name, source))
        return "dut.\\%s " % name

    def register(name):
        instance = flops.get(name) or flops.get(name + "[0]")
        if instance is None:
            sys.exit("reference register %s not found in %s" % (name, source))
        if "QN" in instance.pins:
            return "~dut.\\%s .QN" % instance.name
        return "dut.\\%s .Q" % instance.name

    unlisted = sorted(name for name in cells
                      if re.search(r"\.u_gate_\w+\.u_icg$", name) and name[:-len(".u_icg")] not in gates)
    if unlisted:
        sys.exit("gates without an expectation: %s" % ", ".join(unlisted))
    for gate in gates:
        found = cells.get(gate + ".u_icg")
        if found is None or not netlist.base_cell(found.cell).startswith("ICG"):
            sys.exit("gate %s.u_icg not found in %s as an ICG cell" % (gate, source))
    gate_path = lambda gate: cell(gate + ".u_icg", "gate")
    macro_path = lambda macro: cell(macro, "macro")
    resets = [register(r) for r in RESETS]
    holds = [register(h) for h in HOLDS]
    channel_register = lambda channel, name: register(channel + "." + name)
    state_bit = lambda channel, bit: register("%s.u_bb_ctrl.state[%d]" % (channel, bit))
    files += sorted(glob.glob(os.path.join(netlist.STDCELL_DIR, "asap7sc7p5t_*.v")))
    files += [os.path.join(netlist.STDCELL_DIR, "empty.v")]
    files += sorted(glob.glob(os.path.join(root, "tb", "models", "*.sv")))
    files += [os.path.join(work, "netlist.v")]
    described = "%s, %d cells" % (source, len(flat.instances))
else:
    # RTL: instances walked from the top through the sources' module bodies
    sources = [os.path.join(root, f) for f in design["files"]]
    sources += sorted(glob.glob(os.path.join(root, "tb", "models", "*.sv")))
    bodies = {}
    for path in sources:
        if not os.path.isfile(path):
            sys.exit("missing RTL file " + path)
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            bodies[name] = body
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
    children = {}
    for name, body in bodies.items():
        children[name] = {}
        for module, instance in re.findall(r"\b(\w+)\s*" + parameters + r"\b(u_\w+)\s*\(", body):
            if module in bodies or module.endswith("_ASAP7_75t_R"):
                children[name][instance] = module

    def walk(path, kind, leaf=None):
        module = design["top"]
        for part in path.split("."):
            if part not in children.get(module, {}):
                sys.exit("%s %s not found in the RTL: no %s in module %s" % (kind, path, part, module))
            module = children[module][part]
        if leaf and module != leaf:
            sys.exit("%s %s is a %s, not a %s" % (kind, path, module, leaf))
        return "dut." + path

    for gate in gates:
        walk(gate, "gate", "clock_gate")
        walk(gate + ".u_icg", "gate")
    gate_path = lambda gate: "dut.%s.u_icg" % gate
    macro_path = lambda macro: walk(macro, "macro")
    resets = ["dut." + r for r in RTL_RESETS]
    holds = ["dut." + h for h in HOLDS]
    channel_register = lambda channel, name: "dut.%s.%s" % (channel, name)
    state_bit = lambda channel, bit: "dut.%s.u_bb_ctrl.state[%d]" % (channel, bit)
    files += sources + [os.path.join(root, "tests", "gating", "gating_tb.sv")]
    files += ["-v " + f for f in sorted(glob.glob(os.path.join(netlist.STDCELL_DIR, "asap7sc7p5t_*.v")))]
    described = "RTL of %s" % design_path

if source:
    files.append(os.path.join(root, "tests", "gating", "gating_tb.sv"))

lines = ["// generated by tools/sim_gating.sh from " + described,
         "localparam int GATES = %d;" % len(gates),
         "localparam string GATE_NAME [GATES] = '{%s};" % ", ".join('"%s"' % g for g in gates),
         "localparam bit GATE_MACRO [GATES] = '{%s};" % ", ".join(
             "1'b%d" % (g.split(".", 1)[1] in MACROS) for g in gates)]
for wire in ("gate_clk", "gate_gclk", "macro_enable", "macro_clk"):
    lines.append("wire [GATES-1:0] %s;" % wire)
lines += ["wire [2:0] domain_reset;", "wire [2:0] domain_hold;", "wire [1:0] bb_run;", "wire [1:0] bb_source;",
          "wire [1:0] dsm_run;", "wire [7:0] bb_state;"]
for k, gate in enumerate(gates):
    path = gate_path(gate)
    lines.append("assign gate_clk[%d] = %s.CLK;" % (k, path))
    lines.append("assign gate_gclk[%d] = %s.GCLK;" % (k, path))
    unit = gate.split(".", 1)[1]
    if unit in MACROS:
        macro, clock, enable = MACROS[unit]
        path = macro_path(gate.split(".")[0] + "." + macro)
        lines.append("assign macro_enable[%d] = %s.%s;" % (k, path, enable))
        lines.append("assign macro_clk[%d] = %s.%s;" % (k, path, clock))
    else:
        lines.append("assign macro_enable[%d] = 1'b0;" % k)
        lines.append("assign macro_clk[%d] = 1'b0;" % k)
for d in range(3):
    lines.append("assign domain_reset[%d] = %s;" % (d, resets[d]))
    lines.append("assign domain_hold[%d] = %s;" % (d, holds[d]))
for c, channel in enumerate(CHANNELS):
    lines.append("assign bb_run[%d] = %s;" % (c, channel_register(channel, "u_bb_ctrl.run")))
    lines.append("assign bb_source[%d] = %s;" % (c, channel_register(channel, "u_bb_ctrl.source")))
    lines.append("assign dsm_run[%d] = %s;" % (c, channel_register(channel, "u_dsm_ctrl.run")))
    for bit in range(4):
        lines.append("assign bb_state[%d] = %s;" % (4 * c + bit, state_bit(channel, bit)))
with open(os.path.join(work, "gating_probes.svh"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(os.path.join(work, "files.f"), "w") as handle:
    handle.write("\n".join(files) + "\n")
print("%d gates probed in %s" % (len(gates), described))
PYTHON

# Run
# A netlist takes the kit's cell models with unit delays, as the scan check
# does, and the RTL runs with no delays.
log=$work/gating.log
start=$(date +%s)
if [ -n "$netlist" ]; then
    timeout "$run_timeout" poppy sim -f "$work/files.f" --top gating_tb --timescale 1ns/1ps -notimingchecks \
        -sdf "typ:gating_tb.dut=$work/unit_delay.sdf" +incdir+"$work" --threads 4 --seed 1 > "$log" 2>&1
else
    timeout "$run_timeout" poppy sim -f "$work/files.f" --top gating_tb +incdir+"$work" --threads 4 --seed 1 \
        > "$log" 2>&1
fi
status=$?
seconds=$(( $(date +%s) - start ))

# Table and misses, then the verdict
sed -n '/^gate  /,/^[0-9]* gates, /p' "$log"
summary=$(grep -m1 -E '^[0-9]+ gates, ' "$log")
if [ $status -eq 124 ]; then
    fail "timed out after $run_timeout s, log $log"
elif [ $status -eq 0 ] && grep -q "^GATING PASS" "$log" && ! grep -q -E "^(MISS|EDGE|ROOT|ERROR) " "$log"; then
    echo "GATING PASS: $summary, $seconds s ($(head -1 "$work/setup.log"))"
else
    problem=$(grep -m1 -E '^(ERROR|MISS|EDGE|ROOT) |: error: ' "$log" | cut -c1-200)
    fail "exit $status, ${summary:-no summary}, ${problem:-$(tail -1 "$log" | cut -c1-200)}, log $log"
fi
