"""Deliberately broken copy of a layout (DEF), to see the timing targets fail.

    python3 tests/cases/break_layout.py FAULT LAYOUT.def OUTPUT.def

Faults:
  all-slvt        every RVT and LVT cell becomes its SLVT twin, so the SLVT
                  share is 100% (scripts/targets_timing.tcl must fail on it)
  early-register  one clk_dsm register of channel A takes its clock straight
                  from the controller output, ahead of the tree, so the
                  clk_dsm skew is about a tree's latency (the layout must be
                  one with clock trees and no routing)
  slow-gray-bit   bit 0 of channel A's write pointer reaches its synchronizer
                  through 80 buffers placed on the synchronizer, so its Gray
                  skew is about a nanosecond (the layout must be one with
                  clock trees and no routing; scripts/targets_timing.tcl must
                  fail on it)
  slow-dsm-tree   the clk_dsm tree starts behind a chain of 2 buffers placed
                  on u_occ_dsm's output gate, which delays every clk_dsm
                  register by the chain, so the mean clk_dsm arrival leaves
                  its band (scripts/targets_timing.tcl must fail on it; the
                  root net keeps its name and wires, so the layout's SPEF
                  still applies, with a warning that the gate left the net)
  narrow-die      the east edge of the die moves 2.592 um west, which leaves
                  a die of 1.583:1 off centre round its core
                  (scripts/check_layout.py must fail on it)
"""

import re
import sys


def all_slvt(text):
    return re.sub(r"(\s[A-Za-z]\w*?_ASAP7_75t_)(R|L)(\s)", r"\1SL\3", text)


def early_register(text):
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) \+", text.split("\nNETS")[0], re.M))
    gates = [name for name, master in masters.items()
             if re.match(r"u_occ_dsm[./]", name) and master.startswith("AO22")]
    registers = [name for name, master in masters.items()
                 if re.match(r"u_chan_a[./]u_dsm", name) and master.startswith("SDFH")]
    if len(gates) != 1 or not registers:
        raise SystemExit("no controller output gate or no clk_dsm register")
    register_pin = "( %s CLK )" % registers[0]
    gate_pin = "( %s Y )" % gates[0]
    lines = text.split("\n")
    for index, line in enumerate(lines):
        if register_pin in line:
            lines[index] = line.replace(" " + register_pin, "")
    for index, line in enumerate(lines):
        if gate_pin in line:
            lines[index] = line.replace(gate_pin, gate_pin + " " + register_pin)
    return "\n".join(lines)


def slow_gray_bit(text):
    components, nets = text.split("\nNETS ", 1)
    match = re.search(r"^\s*- (u_chan_a[./]u_fifo[./]u_sync_wr_gray[./]stage1\\\[0\\\]\S*) SDFH\S+ "
                      r"\+ PLACED \( (-?\d+) (-?\d+) \)", components, re.M)
    if not match:
        raise SystemExit("no first synchronizer stage for bit 0 of channel A's write pointer")
    flop, x, y = match.groups()
    flop_pin = "( %s D )" % flop
    if nets.count(flop_pin) != 1:
        raise SystemExit("the D pin of %s is on %d nets" % (flop, nets.count(flop_pin)))
    length = 80
    buffers = ["    - broken_gray_%d_buf BUFx2_ASAP7_75t_R + PLACED ( %s %s ) N ;" % (index, x, y)
               for index in range(length)]
    loads = ["( broken_gray_%d_buf A )" % index for index in range(1, length)] + [flop_pin]
    chain = ["    - broken_gray_%d ( broken_gray_%d_buf Y ) %s + USE SIGNAL ;" % (index, index, load)
             for index, load in enumerate(loads)]
    nets = nets.replace(flop_pin, "( broken_gray_0_buf A )")
    nets = nets.replace("\nEND NETS", "\n" + "\n".join(chain) + "\nEND NETS", 1)
    nets = re.sub(r"^(\d+) ;", lambda m: "%d ;" % (int(m.group(1)) + length), nets, count=1)
    components = components.replace("\nEND COMPONENTS", "\n" + "\n".join(buffers) + "\nEND COMPONENTS", 1)
    components = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) + length),
                        components, count=1, flags=re.M)
    return components + "\nNETS " + nets


def slow_dsm_tree(text):
    components, nets = text.split("\nNETS ", 1)
    match = re.search(r"^\s*- (u_occ_dsm[./]\S+) AO22\S+ \+ PLACED \( (-?\d+) (-?\d+) \)", components, re.M)
    if not match:
        raise SystemExit("no output gate of u_occ_dsm")
    gate, x, y = match.groups()
    gate_pin = "( %s Y )" % gate
    if nets.count(gate_pin) != 1:
        raise SystemExit("the output of %s is on %d nets" % (gate, nets.count(gate_pin)))

    # The root net keeps its name and wires, with the chain's last buffer as its driver
    length = 2
    buffers = ["    - broken_dsm_%d_buf BUFx4_ASAP7_75t_R + PLACED ( %s %s ) N ;" % (index, x, y)
               for index in range(length)]
    drivers = [gate_pin] + ["( broken_dsm_%d_buf Y )" % index for index in range(length - 1)]
    chain = ["    - broken_dsm_%d %s ( broken_dsm_%d_buf A ) + USE CLOCK ;" % (index, driver, index)
             for index, driver in enumerate(drivers)]
    nets = nets.replace(gate_pin, "( broken_dsm_%d_buf Y )" % (length - 1))
    nets = nets.replace("\nEND NETS", "\n" + "\n".join(chain) + "\nEND NETS", 1)
    nets = re.sub(r"^(\d+) ;", lambda m: "%d ;" % (int(m.group(1)) + length), nets, count=1)
    components = components.replace("\nEND COMPONENTS", "\n" + "\n".join(buffers) + "\nEND COMPONENTS", 1)
    components = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) + length),
                        components, count=1, flags=re.M)
    return components + "\nNETS " + nets


def narrow_die(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise SystemExit("no DIEAREA with two points")
    x1, y1, x2, y2 = (int(value) for value in match.groups())
    x2 -= round(2.592 * units)
    return text[:match.start()] + f"DIEAREA ( {x1} {y1} ) ( {x2} {y2} ) ;" + text[match.end():]


FAULTS = {"all-slvt": all_slvt, "early-register": early_register, "slow-gray-bit": slow_gray_bit,
          "slow-dsm-tree": slow_dsm_tree,
          "narrow-die": narrow_die}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print(__doc__, file=sys.stderr)
        return 2
    fault, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(FAULTS[fault](text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
