"""Deliberately broken copies of a netlist, to see the gate-level checks fail.

    python3 tests/cases/break_netlist.py FAULT NETLIST OUTPUT

Faults:
  occ-and-gate     the clk_dsm controller's clock gate becomes a plain AND of
                   clock and enable, so its enable cuts the pulses short
                   (tools/sim_occ.sh must report runts)
  occ-open-gate    the clk_bb controller's clock gate has its test enable tied
                   high, so capture passes every clk_bb cycle
                   (tools/sim_occ.sh must count more than two pulses)
  late-scan-enable the scan side of both controllers is enabled by a flop that
                   samples scan_en on the falling scan_clk edge, so the
                   request pulse reaches the fast clocks and the first shift
                   pulse after a capture is lost in the fast chains
                   (tools/sim_occ.sh and tools/sim_scan.sh must fail)
  stuck-scan-enable one scan flop near the middle of chain 5 has its scan
                   enable tied low, so that chain stops shifting there
                   (tools/sim_scan.sh must fail on chain 5 alone)
  late-register    one register behind the clk_dsm controller takes its clock
                   through 24 buffers (after placement and clock trees,
                   scripts/targets_timing.tcl must report the tree latency
                   and insertion, since the tree builder balances the other
                   registers against it)
  weak-clock-leaf  the clock buffer that drives the most register clock pins
                   becomes a BUFx2, so their clock slew far exceeds 80 ps
                   (with the routed layout's SPEF, scripts/write_sdf.tcl and
                   so tools/sim_occ.sh must stop on the slew)
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import netlist  # noqa: E402


def controller_cell(design, controller, prefix):
    cells = [i for i in design.instances
             if re.match(controller + r"[./]", i.name) and i.cell.startswith(prefix)]
    if len(cells) != 1:
        raise netlist.NetlistError("%s: %d cells %s*" % (controller, len(cells), prefix))
    return cells[0]


def occ_and_gate(design):
    gate = controller_cell(design, "u_occ_dsm", "ICG")
    gate.cell = "AND2x2_ASAP7_75t_R"
    gate.pins = {"A": gate.pins["CLK"], "B": gate.pins["ENA"], "Y": gate.pins["GCLK"]}


def occ_open_gate(design):
    gate = controller_cell(design, "u_occ_bb", "ICG")
    gate.pins["SE"] = ["1'b1"]


def source_port(design, bit):
    """The net that a chain of buffers and inverters ends at, going back from bit."""
    bit = design.resolve(bit)
    while True:
        driver = design.driver.get(bit)
        if driver is None or "A" not in driver[0].pins or not re.match(r"(BUF|INV|HB)", driver[0].cell):
            return bit
        bit = design.resolve(driver[0].pins["A"][0])


def late_scan_enable(design):
    inverted = "broken_scan_en_n"
    clock = "broken_scan_clk_n"
    registered = "broken_scan_en_q"
    for wire in (inverted, clock, registered):
        design.add_wire(wire)
    inverter = netlist.Instance("INVx1_ASAP7_75t_R", "broken_scan_en_inv")
    inverter.pins = {"A": ["scan_en"], "Y": [inverted]}
    clock_inverter = netlist.Instance("INVx1_ASAP7_75t_R", "broken_scan_clk_inv")
    clock_inverter.pins = {"A": ["scan_clk"], "Y": [clock]}
    flop = netlist.Instance("DFFHQNx1_ASAP7_75t_R", "broken_scan_en_reg")
    flop.pins = {"CLK": [clock], "D": [inverted], "QN": [registered]}
    design.instances.extend([inverter, clock_inverter, flop])
    for controller in ("u_occ_bb", "u_occ_dsm"):
        gate = controller_cell(design, controller, "AO22")
        scan_sides = [enable for clock, enable in (("A1", "A2"), ("B1", "B2"))
                      if source_port(design, gate.pins[clock][0]) == design.resolve("scan_clk")]
        if len(scan_sides) != 1:
            raise netlist.NetlistError("%s: %d inputs of the output gate come from scan_clk" % (
                controller, len(scan_sides)))
        gate.pins[scan_sides[0]] = [registered]


def stuck_scan_enable(design):
    bit = design.resolve("scan_out[5]")
    chain = []
    while True:
        driver = design.driver.get(bit)
        if driver is None:
            break
        instance = driver[0]
        if instance.cell.startswith("SDF"):
            chain.append(instance)
            bit = design.resolve(instance.pins["SI"][0])
        elif "A" in instance.pins and re.match(r"(BUF|INV|HB)", instance.cell):
            bit = design.resolve(instance.pins["A"][0])
        else:
            break
    if len(chain) < 3:
        raise netlist.NetlistError("chain 5 has %d scan flops" % len(chain))
    chain[len(chain) // 2].pins["SE"] = ["1'b0"]


def buffer_chain(design, instance, pin, length, name):
    """Put length buffers in front of one pin."""
    previous = instance.pins[pin][0]
    for index in range(length):
        wire = "%s_%d" % (name, index)
        design.add_wire(wire)
        buffer = netlist.Instance("BUFx2_ASAP7_75t_R", wire + "_buf")
        buffer.pins = {"A": [previous], "Y": [wire]}
        design.instances.append(buffer)
        previous = wire
    instance.pins[pin] = [previous]


def late_register(design):
    flops = design.find(r"^u_chan_a[./]", r"^(DFF|SDF)H")
    dsm = [f for f in flops if "dsm" in f.name]
    if not dsm:
        raise netlist.NetlistError("no clk_dsm flop in channel A")
    buffer_chain(design, dsm[0], "CLK", 24, "broken_clock")


def weak_clock_leaf(design):
    counts = {}
    for instance in design.instances:
        if re.match(r"^(DFF|SDF)", instance.cell) and "CLK" in instance.pins:
            driver = design.driver.get(design.resolve(instance.pins["CLK"][0]))
            if driver and re.match(r"^BUF", driver[0].cell):
                counts[driver[0].name] = counts.get(driver[0].name, 0) + 1
    if not counts:
        raise netlist.NetlistError("no buffer drives a register clock pin")
    name = max(sorted(counts), key=lambda n: counts[n])
    buffer = next(i for i in design.instances if i.name == name)
    buffer.cell = "BUFx2_ASAP7_75t_R"


FAULTS = {
    "occ-and-gate": occ_and_gate,
    "occ-open-gate": occ_open_gate,
    "late-scan-enable": late_scan_enable,
    "stuck-scan-enable": stuck_scan_enable,
    "late-register": late_register,
    "weak-clock-leaf": weak_clock_leaf,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print(__doc__, file=sys.stderr)
        return 2
    fault, source, target = sys.argv[1:]
    design = netlist.Netlist(source)
    FAULTS[fault](design)
    design.write(target, "broken on purpose by tests/cases/break_netlist.py %s from %s" % (fault, source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
