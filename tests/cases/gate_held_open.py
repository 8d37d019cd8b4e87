"""Copy of a netlist with one clock gate's enable tied high, which tools/sim_gating.sh must fail.

    python3 tests/cases/gate_held_open.py NETLIST OUTPUT [GATE]

GATE is u_chan_a.u_playback.u_gate_ram2 unless named. Its ICG then passes
every root edge, so the macro behind it sees edges with its enable pin low
(an EDGE line for the gate) and the gate counts edges where it must count
none (a MISS line for the gate in dfe_stream, among others).
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import netlist  # noqa: E402


def gate_cell(design, gate):
    cells = [i for i in design.instances if i.name == gate + ".u_icg"]
    if len(cells) != 1 or not netlist.base_cell(cells[0].cell).startswith("ICG"):
        raise netlist.NetlistError("%s.u_icg: %d ICG cells of that name" % (gate, len(cells)))
    return cells[0]


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        return 2
    source, target = sys.argv[1:3]
    gate = sys.argv[3] if len(sys.argv) == 4 else "u_chan_a.u_playback.u_gate_ram2"
    try:
        design = netlist.Netlist(source)
        cell = gate_cell(design, gate)
    except (OSError, netlist.NetlistError) as error:
        print("gate_held_open: %s" % error, file=sys.stderr)
        return 1
    cell.pins["ENA"] = ["1'b1"]
    design.write(target, "broken on purpose by tests/cases/gate_held_open.py %s from %s" % (gate, source))
    print("gate_held_open: %s.u_icg enable tied high" % gate)
    return 0


if __name__ == "__main__":
    sys.exit(main())
