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
            # A free spare has its inputs tied and its output open, so it
            # drives nothing and needs no function.
            if not self.is_sequential(name) and not any(
                    (base_of(cell), p) in functions for p in pins):
                if any(p in OUTPUT_PINS for p in pins):
                    sys.exit(f"derive_patch: no function for cell {cell} ({name})")
                continue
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

    def simulate(self, roots, leaf_function=None):
        leaf_function = leaf_function or leaf_values
        values = {}
        for net in self.order(roots):
            leaf = self.leaf(net)
            if leaf is not None:
                values[net] = leaf_function(leaf)
            else:
                tree, inputs = self.gate(net)
                values[net] = evaluate(tree, {p: values[n] for p, n in inputs.items()})
        return values


def leaf_values(leaf, salt=0):
    if leaf[0] == "const":
        return np.full(WORDS, ALL_ONES if leaf[1] == "1" else 0, dtype=np.uint64)
    seed = zlib.crc32(repr(leaf).encode()) ^ salt
    return np.random.default_rng(seed).integers(0, 2**64, size=WORDS, dtype=np.uint64)


def leaf_symbol(leaf):
    return "l" + format(zlib.crc32(repr(leaf).encode()), "x")


# Proofs over the cones of both netlists

class Cones:
    def __init__(self, timeout):
        self.timeout = timeout
        self.lines = []
        self.names = {}
        self.leaves = {}

    def define(self, netlist, net, tag):
        for item in netlist.order([net]):
            key = (tag, item)
            if key in self.names:
                continue
            leaf = netlist.leaf(item)
            if leaf is not None:
                if leaf[0] == "const":
                    symbol = "true" if leaf[1] == "1" else "false"
                else:
                    symbol = leaf_symbol(leaf)
                    if symbol not in self.leaves:
                        self.leaves[symbol] = leaf
                        self.lines.append(f"(declare-const {symbol} Bool)")
            else:
                tree, inputs = netlist.gate(item)
                symbol = f"{tag}{len(self.names)}"
                body = smt(tree, {p: self.names[(tag, n)] for p, n in inputs.items()})
                self.lines.append(f"(define-fun {symbol} () Bool {body})")
            self.names[key] = symbol
        return self.names[(tag, net)]

    def unsat(self, condition):
        script = self.lines + [f"(assert {condition})", "(check-sat)"]
        try:
            result = subprocess.run(["z3", "-in", f"-T:{self.timeout}"], input="\n".join(script),
                                    capture_output=True, text=True, timeout=self.timeout + 10)
        except subprocess.TimeoutExpired:
            return False
        return result.stdout.strip() == "unsat"

    def models(self, condition, count):
        """Up to count assignments of the leaves under which condition holds."""
        symbols = sorted(self.leaves)
        process = subprocess.Popen(["z3", "-in", f"-T:{self.timeout}"], stdin=subprocess.PIPE,
                                   stdout=subprocess.PIPE, text=True)
        process.stdin.write("\n".join(self.lines + [f"(assert {condition})"]) + "\n")
        found = []
        for _ in range(count):
            process.stdin.write("(check-sat)\n")
            process.stdin.flush()
            if process.stdout.readline().strip() != "sat":
                break
            process.stdin.write(f"(get-value ({' '.join(symbols)}))\n")
            process.stdin.flush()
            text, depth = "", 0
            while True:
                line = process.stdout.readline()
                if not line:
                    break
                text += line
                depth += line.count("(") - line.count(")")
                if depth <= 0 and text.strip():
                    break
            model = dict(re.findall(r"\((l[0-9a-f]+) (true|false)\)", text))
            found.append({self.leaves[k]: v == "true" for k, v in model.items()})
            literals = [k if v == "true" else f"(not {k})" for k, v in model.items()]
            process.stdin.write(f"(assert (not (and {' '.join(literals)})))\n")
        process.stdin.close()
        process.wait()
        return found


def prove_equal(old, old_net, new, new_net, complement, timeout):
    cones = Cones(timeout)
    a = cones.define(old, old_net, "o")
    b = cones.define(new, new_net, "n")
    relation = f"(= {a} (not {b}))" if complement else f"(= {a} {b})"
    return cones.unsat(f"(not {relation})")


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--changed", action="append", default=[],
                        help="register name pattern whose next state the RTL change touches")
    parser.add_argument("--spare", action="append", default=[],
                        help="name pattern of the layout's free spare cells, which the new netlist lacks")
    parser.add_argument("--prefix", default="eco_polarity")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each proof")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    old = Netlist(args.layout, functions)
    new = Netlist(args.new, functions)

    old_registers = {n for n in old.instances if old.is_sequential(n)
                     and not any(fnmatch.fnmatchcase(n, p) for p in args.spare)}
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
                # Inputs reach the logic through the layout's port buffers.
                buffered = by_value.get(leaf_values(leaf).tobytes())
                mapped[net] = buffered[0] if buffered else net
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

    # A changed register whose new next state differs from the old one by a
    # term of one new register gets that term alone: the old D net, a gate and
    # an AND of the new register with one routed net.
    old_nets = [n for n in by_value.values()]
    old_names = [n for n, _ in old_nets]
    old_matrix = np.stack([old_values[n] for n in old_names])
    terms = {}

    def gate(master, pins, output="Y"):
        out = new_net()
        patch["cells"].append({"name": fresh(""), "master": master, "pins": {**pins, output: out}})
        return out

    def literal(net, positive):
        if positive:
            return net
        if ("inv", net) not in terms:
            terms[("inv", net)] = gate("INVx1_ASAP7_75t_R", {"A": net})
        return terms[("inv", net)]

    def decompose(name, pin, net):
        d_old = old.instances[name][1][pin]
        cones = Cones(args.timeout)
        a = cones.define(old, d_old, "o")
        b = cones.define(new, net, "n")
        registers = [leaf for leaf in cones.leaves.values() if leaf[0] == "seq" and leaf[1] in added]
        if len(registers) != 1:
            return None
        register = registers[0]
        if cones.unsat(f"(and {a} (not {b}))"):
            form, difference = "or", f"(and {b} (not {a}))"
        elif cones.unsat(f"(and {b} (not {a}))"):
            form, difference = "and", f"(and {a} (not {b}))"
        else:
            form, difference = "xor", f"(xor {a} {b})"
        models = cones.models(difference, 64)
        polarity = {m.get(register) for m in models}
        if not models or len(polarity) != 1 or None in polarity:
            return None
        positive = polarity.pop()

        def model_leaf(leaf):
            word = int(leaf_values(leaf, salt=0x5A5A)[0])
            for index, model in enumerate(models):
                if leaf in model:
                    word = (word & ~(1 << index)) | (int(model[leaf]) << index)
            return np.array([word], dtype=np.uint64)

        on_models = old.simulate(old_names, model_leaf)
        mask = np.uint64((1 << len(models)) - 1) if len(models) < 64 else ALL_ONES
        y_random = leaf_values(register) if positive else ~leaf_values(register)
        a_random, b_random = old_values[d_old], new_values[net]
        if form == "xor":
            wanted = a_random ^ b_random
            fits = np.all((old_matrix & y_random) == wanted, axis=1)
        elif form == "or":
            fits = ~np.any(old_matrix & y_random & ~b_random, axis=1)
        else:
            fits = ~np.any(old_matrix & y_random & b_random, axis=1)
        covered = np.array([(on_models[n][0] & mask) == mask for n in old_names])
        chosen = np.nonzero(fits & covered)[0]
        weight = np.array([int(np.unpackbits(old_matrix[i].view(np.uint8)).sum()) for i in chosen])
        y_symbol = leaf_symbol(register) if positive else f"(not {leaf_symbol(register)})"
        candidates = [(old_names[i],) for i in chosen[np.argsort(weight, kind="stable")][:20]]
        if form == "or" and not candidates:
            # Up to three routed nets, each covering the difference, chosen so
            # that together they let nothing through that the new D lacks.
            pool = np.nonzero(covered)[0]
            pool_values = old_matrix[pool]

            def count(words):
                return np.unpackbits(words.view(np.uint8), axis=-1).sum(axis=-1)

            order = np.argsort(count(pool_values), kind="stable")
            for first in order:
                residue = pool_values[first] & y_random & ~b_random
                following = count(pool_values & residue)
                for second in np.argsort(following, kind="stable")[:3]:
                    rest = residue & pool_values[second]
                    if not rest.any():
                        candidates.append((old_names[pool[first]], old_names[pool[second]]))
                        continue
                    third = np.nonzero(count(pool_values & rest) == 0)[0]
                    if len(third):
                        best = third[np.argmin(count(pool_values[third]))]
                        candidates.append(tuple(old_names[pool[i]] for i in (first, second, best)))
                if len(candidates) >= 40:
                    break
        for inputs in candidates[:40]:
            factors = " ".join(cones.define(old, x, "o") for x in inputs)
            term = f"(and {factors} {y_symbol})"
            result = {"or": f"(or {a} {term})", "and": f"(and {a} (not {term}))", "xor": f"(xor {a} {term})"}[form]
            if not cones.unsat(f"(not (= {b} {result}))"):
                proofs["refused"] += 1
                continue
            proofs["proved"] += 1
            register_net = mapped[new.instances[register[1]][1][register[2]]]
            key = ("and", inputs, register_net, positive)
            if key not in terms:
                pins = {pin: x for pin, x in zip("ABC", inputs)}
                pins["ABCD"[len(inputs)]] = literal(register_net, positive)
                terms[key] = gate(f"AND{len(pins)}x{'2' if len(pins) == 2 else '1'}_ASAP7_75t_R", pins)
            if form == "or":
                return gate("OR2x2_ASAP7_75t_R", {"A": d_old, "B": terms[key]})
            if form == "xor":
                return gate("XOR2x2_ASAP7_75t_R", {"A": d_old, "B": terms[key]})
            return gate("AND2x2_ASAP7_75t_R", {"A": d_old, "B": literal(terms[key], False)})
        return None

    decomposed = 0
    for name in changed:
        old_pins = old.instances[name][1]
        for pin, net in new.instances[name][1].items():
            if pin == "CLK" or pin in OUTPUT_PINS:
                continue
            target = decompose(name, pin, net)
            if target is not None:
                decomposed += 1
            else:
                target = layout_net(net)
            if target == old_pins.get(pin):
                sys.exit(f"derive_patch: {name}/{pin} is listed as changed but is unchanged")
            patch["moves"].append({"inst": name, "pin": pin, "net": target})

    # Every reader of a new register must lie in the patch
    copied_names = {new.driver[n][0] for n in new.order(roots) if new.leaf(n) is None}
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
          f"{decomposed} changed by a single term, "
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
