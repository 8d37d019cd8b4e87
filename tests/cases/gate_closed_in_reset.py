"""Copy of a netlist with one register gate closed in its domain's reset, which tools/sim_gating.sh must fail.

    python3 tests/cases/gate_closed_in_reset.py NETLIST OUTPUT [GATE DOMAIN]

GATE is u_chan_b.u_bb_ctrl.u_gate_plan and DOMAIN bb unless named. The
gate's enable is ANDed with the inverse of the domain's synchronized reset,
taken from the last flop of u_reset_hub's synchronizer, so the gate stays
shut while the reset lasts and its registers miss it. The check must print a
MISS line for the gate in reset_bb (reset_dsm or reset_ring for the other
domains).
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import netlist  # noqa: E402
from gate_held_open import gate_cell  # noqa: E402

DOMAINS = ("bb", "dsm", "ring")


def reset_flop(design, domain):
    pattern = r"^u_reset_hub\.u_rst_%s\.u_sync_reset\.stage2(\[0\])?(\$|$)" % domain
    flops = design.find(pattern, r"^(DFF|SDF)")
    if len(flops) != 1:
        raise netlist.NetlistError("synchronized reset of clk_%s: %d flops match %s" % (domain, len(flops), pattern))
    return flops[0]


def close_in_reset(design, gate, domain):
    cell = gate_cell(design, gate)
    flop = reset_flop(design, domain)

    # The kit's flops hold QN, which is the inverse already
    if "QN" in flop.pins:
        reset_n = flop.pins["QN"][0]
    else:
        reset_n = "gating_fault_reset_n"
        design.add_wire(reset_n)
        inverter = netlist.Instance("INVx1_ASAP7_75t_R", "gating_fault_reset_inv")
        inverter.pins = {"A": flop.pins["Q"], "Y": [reset_n]}
        design.instances.append(inverter)

    enable = "gating_fault_enable"
    design.add_wire(enable)
    gate_and = netlist.Instance("AND2x2_ASAP7_75t_R", "gating_fault_and")
    gate_and.pins = {"A": cell.pins["ENA"], "B": [reset_n], "Y": [enable]}
    design.instances.append(gate_and)
    cell.pins["ENA"] = [enable]
    return flop.name


def main():
    if len(sys.argv) not in (3, 5) or (len(sys.argv) == 5 and sys.argv[4] not in DOMAINS):
        print(__doc__, file=sys.stderr)
        return 2
    source, target = sys.argv[1:3]
    gate, domain = sys.argv[3:5] if len(sys.argv) == 5 else ("u_chan_b.u_bb_ctrl.u_gate_plan", "bb")
    try:
        design = netlist.Netlist(source)
        flop = close_in_reset(design, gate, domain)
    except (OSError, netlist.NetlistError) as error:
        print("gate_closed_in_reset: %s" % error, file=sys.stderr)
        return 1
    design.write(target, "broken on purpose by tests/cases/gate_closed_in_reset.py %s %s from %s" % (
        gate, domain, source))
    print("gate_closed_in_reset: %s.u_icg enable ANDed with the inverse of %s" % (gate, flop))
    return 0


if __name__ == "__main__":
    sys.exit(main())
