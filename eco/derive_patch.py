#!/usr/bin/env python3
"""Functional patch for an ECO on a routed database, from two netlists.

We take the fan-in cones of the new and changed registers from the netlist
synthesized from the patched RTL and look for each of their nets in the
routed netlist by function. Both netlists are simulated on the same random
values of the registers, ports and macro outputs that they share, and a net
whose values equal those of a routed net (or their complement) is a
candidate. Each candidate is then proved equal by the SMT solver z3 over the
two cones; where the proof fails or is undecided the gate is copied instead.
The cone stops at proved nets, and the gates above them are copied as new
cells. Old gates that only fed the changed registers are swept. The sign-off
equivalence check then proves the patched layout equal to the new netlist,
register by register.

Release 1.1 runs it as
    eco/derive_patch.py --layout build/pnr/final.v --new build/eco/syn/rueda_dtx.v
        --liberty $FLOW_HOME/platforms/asap7/lib/NLDM
        --changed 'u_chan_*.u_node.ring_out[[]3]*' --changed 'u_chan_*.u_out.pulse*'
        -o build/eco/patch.json
"""

import argparse
import fnmatch
import gzip
import json
import re
import subprocess
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LIBRARY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF")
WORDS = 64
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def base_of(master):
    return master.split("_ASAP7")[0]


# Cell functions from Liberty

def parse_expression(text):
    """Liberty function (!, *, +, parentheses) to a nested tuple."""
    if text.strip() in ("0", "1"):
        return ("const", int(text.strip()))
    tokens = re.findall(r"[()!*+]|[A-Za-z_]\w*", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def sum_term():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product():
        factors = [factor()]
        while peek() == "*":
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = sum_term()
            if take() != ")":
                raise ValueError(text)
            return inner
        return ("pin", token)

    tree = sum_term()
    if position[0] != len(tokens):
        raise ValueError(text)
    return tree


def read_functions(library_dir):
    functions = {}
    files = [f for g in LIBRARY_GROUPS for f in Path(library_dir).glob(f"asap7sc7p5t_{g}_RVT_SS_*.lib*")]
    if len(files) != len(LIBRARY_GROUPS):
        sys.exit(f"derive_patch: expected {len(LIBRARY_GROUPS)} Liberty files in {library_dir}, found {len(files)}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as f:
            for line in f:
                m = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if m:
                    cell, pin = base_of(m.group(1)), None
                    continue
                m = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if m:
                    pin = m.group(1)
                    continue
                m = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if m and cell and pin:
                    functions[(cell, pin)] = parse_expression(m.group(1))
    return functions


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return ~evaluate(tree[1], values)
    if kind == "const":
        return np.full(WORDS, ALL_ONES if tree[1] else 0, dtype=np.uint64)
    parts = [evaluate(t, values) for t in tree[1]]
    result = parts[0].copy()
    for part in parts[1:]:
        result = result & part if kind == "and" else result | part
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    if kind == "const":
        return "true" if tree[1] else "false"
    return f"({kind} {' '.join(smt(t, names) for t in tree[1])})"


# Netlists

def read_netlist(path):
    text = open(path).read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"derive_patch: {path} has assign statements, which this reader does not follow")
    ports = set()
    for rng, names in re.findall(r"^\s*(?:input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [b.strip().lstrip("\\").strip() for b in net.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"derive_patch: no instances read from {path}")
    return ports, instances


class Netlist:
    def __init__(self, path, functions):
        self.ports, self.instances = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if PHYSICAL.match(cell):
                continue
            if not self.is_sequential(name) and not any(
                    (base_of(cell), p) in functions for p in pins):
                sys.exit(f"derive_patch: no function for cell {cell} ({name})")
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    if net in self.driver:
                        sys.exit(f"derive_patch: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, cell, pin):
        if cell.startswith("fake"):
            return pin.split("[")[0].endswith("_out")
        return pin in OUTPUT_PINS or (base_of(cell), pin) in self.functions

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def leaf(self, net):
        """The shared name of a net that a cone stops at, or None for a gate output."""
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        if net not in self.driver:
            return ("port", net) if net in self.ports else ("undriven", net)
        name, pin = self.driver[net]
        if self.is_sequential(name):
            return ("seq", name, pin)
        return None

    def gate(self, net):
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        tree = self.functions[(base_of(cell), pin)]
        inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS and (base_of(cell), p) not in self.functions}
        return tree, inputs

    def order(self, roots):
        """Nets of the cones of roots, inputs first."""
        done, order = set(), []
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded or self.leaf(net) is not None:
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                stack.extend((n, False) for n in self.gate(net)[1].values() if n not in done)
        return order

    def simulate(self, roots):
        values = {}
        for net in self.order(roots):
            leaf = self.leaf(net)
            if leaf is not None:
                values[net] = leaf_values(leaf)
            else:
                tree, inputs = self.gate(net)
                values[net] = evaluate(tree, {p: values[n] for p, n in inputs.items()})
        return values


def leaf_values(leaf):
    if leaf[0] == "const":
        return np.full(WORDS, ALL_ONES if leaf[1] == "1" else 0, dtype=np.uint64)
    seed = zlib.crc32(repr(leaf).encode())
    return np.random.default_rng(seed).integers(0, 2**64, size=WORDS, dtype=np.uint64)


# Proof of a candidate

def prove_equal(old, old_net, new, new_net, complement, timeout):
    lines, names = [], {}

    def define(netlist, net, tag):
        key = (tag, net)
        if key in names:
            return names[key]
        leaf = netlist.leaf(net)
        for item in netlist.order([net]):
            k = (tag, item)
            if k in names:
                continue
            item_leaf = netlist.leaf(item)
            if item_leaf is not None:
                symbol = "l" + format(zlib.crc32(repr(item_leaf).encode()), "x")
                if item_leaf[0] == "const":
                    symbol = "true" if item_leaf[1] == "1" else "false"
                elif symbol not in declared:
                    declared.add(symbol)
                    lines.append(f"(declare-const {symbol} Bool)")
                names[k] = symbol
            else:
                tree, inputs = netlist.gate(item)
                symbol = f"{tag}{len(names)}"
                body = smt(tree, {p: names[(tag, n)] for p, n in inputs.items()})
                lines.append(f"(define-fun {symbol} () Bool {body})")
                names[k] = symbol
        del leaf
        return names[key]

    declared = set()
    a = define(old, old_net, "o")
    b = define(new, new_net, "n")
    relation = f"(= {a} (not {b}))" if complement else f"(= {a} {b})"
    lines.append(f"(assert (not {relation}))")
    lines.append("(check-sat)")
    try:
        result = subprocess.run(["z3", "-in", f"-T:{timeout}"], input="\n".join(lines),
                                capture_output=True, text=True, timeout=timeout + 10)
    except subprocess.TimeoutExpired:
        return False
    return result.stdout.strip() == "unsat"


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--changed", action="append", default=[],
                        help="register name pattern whose next state the RTL change touches")
    parser.add_argument("--prefix", default="eco_polarity")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each proof")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    old = Netlist(args.layout, functions)
    new = Netlist(args.new, functions)

    old_registers = {n for n in old.instances if old.is_sequential(n)}
    new_registers = {n for n in new.instances if new.is_sequential(n)}
    added = sorted(new_registers - old_registers)
    dropped = sorted(old_registers - new_registers)
    if dropped:
        sys.exit(f"derive_patch: registers of the layout missing from the new netlist: {dropped[:5]}")
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(n, pattern) for n in new_registers & old_registers):
            sys.exit(f"derive_patch: pattern {pattern} matches no register of both netlists")
    changed = sorted(n for n in new_registers & old_registers
                     if any(fnmatch.fnmatchcase(n, p) for p in args.changed))
    targets = added + changed

    # Candidates by simulation
    old_values = old.simulate([n for n in old.driver if old.leaf(n) is None])
    by_value = {}
    for net, value in old_values.items():
        if old.leaf(net) is not None:
            continue
        key = value.tobytes()
        driver = old.driver[net][0]
        buffered = base_of(old.instances[driver][0]).startswith("BUF")
        if key not in by_value or (by_value[key][1] and not buffered):
            by_value[key] = (net, buffered)

    roots = [net for name in targets for pin, net in new.instances[name][1].items()
             if pin not in OUTPUT_PINS and pin != "CLK"]
    new_values = new.simulate(roots)

    patch = {"nets": [], "cells": [], "moves": [], "removes": []}
    mapped, copied = {}, {}
    counter = [0]
    proofs = {"proved": 0, "refused": 0}

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}{counter[0]}"

    def new_net():
        name = fresh("net_")
        patch["nets"].append(name)
        return name

    def found(net):
        """A proved routed net equal to net, or its complement behind a new inverter."""
        value = new_values[net]
        if not value.any() or not (~value).any():
            return None
        for complement, key in ((False, value.tobytes()), (True, (~value).tobytes())):
            if key not in by_value:
                continue
            old_net = by_value[key][0]
            if not prove_equal(old, old_net, new, net, complement, args.timeout):
                proofs["refused"] += 1
                continue
            proofs["proved"] += 1
            if not complement:
                return old_net
            out = new_net()
            patch["cells"].append({"name": fresh(""), "master": "INVx1_ASAP7_75t_R",
                                   "pins": {"A": old_net, "Y": out}})
            return out
        return None

    def layout_net(net):
        if net in mapped:
            return mapped[net]
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "seq":
                name, pin = leaf[1], leaf[2]
                if name in added:
                    mapped[net] = new_net()
                elif pin in old.instances.get(name, ("", {}))[1]:
                    mapped[net] = old.instances[name][1][pin]
                else:
                    sys.exit(f"derive_patch: register output {name}/{pin} not in the layout")
            elif leaf[0] == "port" and net in old.ports:
                mapped[net] = net
            else:
                sys.exit(f"derive_patch: {leaf} has no counterpart in the layout")
            return mapped[net]
        match = found(net)
        if match is not None:
            mapped[net] = match
            return match
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        copy = copied.get(name)
        if copy is None:
            copy = {"name": fresh(""), "master": cell, "pins": {}}
            copied[name] = copy
            patch["cells"].append(copy)
        out = new_net()
        mapped[net] = out
        copy["pins"][pin] = out
        for p, n in pins.items():
            if p not in OUTPUT_PINS and p not in copy["pins"]:
                copy["pins"][p] = layout_net(n)
        return out

    # New registers first, so that their outputs have nets
    entries = {}
    for name in added:
        cell, pins = new.instances[name]
        entry = {"name": name, "master": cell, "pins": {}, "clock_like": clock_like(new, old, name)}
        for pin, net in pins.items():
            if pin == "CLK":
                entry["pins"][pin] = "@clock"
            elif pin in OUTPUT_PINS:
                entry["pins"][pin] = layout_net(net)
        entries[name] = entry
        patch["cells"].append(entry)
    for name in added:
        for pin, net in new.instances[name][1].items():
            if pin != "CLK" and pin not in OUTPUT_PINS:
                entries[name]["pins"][pin] = layout_net(net)

    for name in changed:
        old_pins = old.instances[name][1]
        for pin, net in new.instances[name][1].items():
            if pin == "CLK" or pin in OUTPUT_PINS:
                continue
            target = layout_net(net)
            if target == old_pins.get(pin):
                sys.exit(f"derive_patch: {name}/{pin} is listed as changed but is unchanged")
            patch["moves"].append({"inst": name, "pin": pin, "net": target})

    # Every reader of a new register must lie in the patch
    copied_names = set(copied)
    for name in added:
        for pin, net in new.instances[name][1].items():
            if pin in OUTPUT_PINS:
                for reader, _ in new.loads.get(net, []):
                    if reader not in copied_names and reader not in targets:
                        sys.exit(f"derive_patch: {name} feeds {reader}, outside the patch; "
                                 "a changed register is missing from --changed")

    # Sweep of old gates left without loads
    loads = {net: list(pins) for net, pins in old.loads.items()}
    used = {n for c in patch["cells"] for n in c["pins"].values()}
    work = []
    for move in patch["moves"]:
        old_net = old.instances[move["inst"]][1][move["pin"]]
        loads[old_net] = [l for l in loads[old_net] if l != (move["inst"], move["pin"])]
        work.append(old_net)
    removed = set()
    while work:
        net = work.pop()
        if loads.get(net) or net in used or net in old.ports or net not in old.driver:
            continue
        name = old.driver[net][0]
        if name in removed or old.is_sequential(name):
            continue
        cell, pins = old.instances[name]
        outputs = [n for p, n in pins.items() if p in OUTPUT_PINS]
        if any(loads.get(o) or o in used or o in old.ports for o in outputs):
            continue
        removed.add(name)
        for p, n in pins.items():
            if p not in OUTPUT_PINS:
                loads[n] = [l for l in loads.get(n, []) if l[0] != name]
                work.append(n)
    patch["removes"] = sorted(removed)

    with open(args.output, "w") as f:
        json.dump(patch, f, indent=1)
        f.write("\n")

    gates = len(patch["cells"]) - len(added)
    print(f"ECO patch: {len(added)} new registers, {len(changed)} changed, {gates} gates added, "
          f"{len(patch['moves'])} pins moved, {len(removed)} gates swept, "
          f"{proofs['proved']} nets proved equal, {proofs['refused']} candidates refused")
    for name in added:
        print(f"  new register {name}, clocked like {entries[name]['clock_like']}")
    for move in patch["moves"]:
        print(f"  moved {move['inst']}/{move['pin']}")


def clock_like(new, old, name):
    """A layout register on the same clock that the new register feeds, or else one that feeds it."""
    clock = new.instances[name][1]["CLK"]
    peers = {r for r, _ in new.loads.get(clock, []) if r in old.instances and r != name}
    if not peers:
        sys.exit(f"derive_patch: no layout register shares the clock of {name}")

    def reach(start_nets, forward):
        found, seen, frontier = [], set(), list(start_nets)
        for _ in range(8):
            following = []
            for net in frontier:
                gates = [g for g, _ in new.loads.get(net, [])] if forward else \
                    ([new.driver[net][0]] if net in new.driver else [])
                for gate in gates:
                    if gate in seen:
                        continue
                    seen.add(gate)
                    if new.is_sequential(gate):
                        if gate in peers:
                            found.append(gate)
                        continue
                    following += [n for p, n in new.instances[gate][1].items() if (p in OUTPUT_PINS) == forward]
            frontier = following
        return sorted(found)

    pins = new.instances[name][1]
    outputs = [n for p, n in pins.items() if p in OUTPUT_PINS]
    inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS and p != "CLK"]
    for candidates in (reach(outputs, True), reach(inputs, False)):
        if candidates:
            return candidates[0]
    scope = name.rsplit(".", 1)[0]
    return sorted(peers, key=lambda r: (not r.startswith(scope + "."), r))[0]


if __name__ == "__main__":
    main()
