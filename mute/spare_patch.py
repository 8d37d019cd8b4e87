#!/usr/bin/env python3
"""Netlist patch of a metal-only ECO, played by the spare cells of a routed layout.

The logic of the change is derived as for release 1.1 (eco/derive_patch.py):
the cones of the new and changed registers of the netlist synthesized from
the patched RTL, cut at nets that are proved equal to nets of the layout.
That logic is then mapped onto the spare kinds by a synthesis run given as
--map-command, and each mapped cell and new register is assigned to a free
spare of its kind (a flop of its own clock domain) near its pins. Each new
register also joins a scan chain of its domain, next to the link that it
lengthens least. The result is the list of pin connections for the layout
stage, and the spare map with each function, its spare, cluster and distance.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import derive_patch as derive  # noqa: E402
from check_layout import read_def  # noqa: E402

SPARE_KINDS = {
    "nand": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "nor": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "xor": ("XOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "ao21": ("AO21x1_ASAP7_75t_R", ["A1", "A2", "B"], "Y"),
    "inv": ("INVx1_ASAP7_75t_R", ["A"], "Y"),
    "buf": ("BUFx2_ASAP7_75t_R", ["A"], "Y"),
    "mux": ("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
}
KIND_OF_MASTER = {master: kind for kind, (master, _, _) in SPARE_KINDS.items()}
FLOP_MASTER = "SDFHx1_ASAP7_75t_R"
DOMAINS = ("clk_dsm", "clk_bb", "clk_ring")


# Layout inputs

def split_spares(path, prefix, work):
    """The layout netlist without its spare cells, and the spare cells apart."""
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.S | re.M)
    spares = {}

    def cut(match):
        name = match.group(2).lstrip("\\")
        if not name.startswith(prefix):
            return match.group(0)
        pins = dict((p, n.strip().lstrip("\\").strip())
                    for p, n in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S))
        spares[name] = (match.group(1), pins)
        return ""

    logic = pattern.sub(cut, text)
    out = Path(work) / "layout_logic.v"
    out.write_text(logic)
    return str(out), spares


def net_layers(def_path):
    """Highest metal of each routed net."""
    text = open(def_path).read()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    tops = {}
    for block in body.split(";\n"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if match:
            layers = [int(x) for x in re.findall(r"\bM(\d)\b", block)]
            tops[match.group(1).replace("\\", "")] = max(layers or [0])
    return tops


# Logical patch

def logical_patch(old, new, changed_patterns, twins, tops, places, prefix, timeout, log, lower_depth=0):
    old_registers = {n for n in old.instances if old.is_sequential(n)}
    new_registers = {n for n in new.instances if new.is_sequential(n)}
    added = sorted(new_registers - old_registers)
    dropped = sorted(old_registers - new_registers)
    if dropped:
        sys.exit(f"spare_patch: registers of the layout missing from the new netlist: {dropped[:5]}")
    import fnmatch
    for pattern in changed_patterns:
        if not any(fnmatch.fnmatchcase(n, pattern) for n in new_registers & old_registers):
            sys.exit(f"spare_patch: pattern {pattern} matches no register of both netlists")
    changed = sorted(n for n in new_registers & old_registers
                     if any(fnmatch.fnmatchcase(n, p) for p in changed_patterns))
    targets = added + changed

    # Candidates by simulation
    # Among nets of equal value the one routed lowest wins, so that the nets
    # that the change taps can be routed again below M5.
    old_values = old.simulate([n for n in old.driver if old.leaf(n) is None])
    by_value = {}
    for net, value in old_values.items():
        if old.leaf(net) is not None:
            continue
        key = value.tobytes()
        driver = old.driver[net][0]
        buffered = derive.base_of(old.instances[driver][0]).startswith("BUF")
        cost = (tops.get(net, 9) > 4, buffered)
        if key not in by_value or cost < by_value[key][1]:
            by_value[key] = (net, cost)
    # Register outputs count as candidates too, so a cut can stop on them.
    for name in old_registers:
        for pin, net in old.instances[name][1].items():
            if pin in derive.OUTPUT_PINS and net in old.loads:
                value = derive.leaf_values(("seq", name, pin))
                key = value.tobytes()
                cost = (tops.get(net, 9) > 4, False)
                if key not in by_value or cost < by_value[key][1]:
                    by_value[key] = (net, cost)

    roots = [net for name in targets for pin, net in new.instances[name][1].items()
             if pin not in derive.OUTPUT_PINS and pin != "CLK"]
    new_values = new.simulate(roots)

    patch = {"cells": [], "moves": [], "registers": {}}
    mapped = {}
    copied = {}
    counter = [0]
    proofs = {"proved": 0, "refused": 0}

    def fresh(kind):
        counter[0] += 1
        return f"{prefix}_{kind}{counter[0]}"

    def found(net):
        value = new_values[net]
        if not value.any() or not (~value).any():
            return None
        for complement, key in ((False, value.tobytes()), (True, (~value).tobytes())):
            if key not in by_value:
                continue
            old_net = by_value[key][0]
            if old.leaf(old_net) is None or old.leaf(old_net)[0] == "seq":
                if not derive.prove_equal(old, old_net, new, net, complement, timeout):
                    proofs["refused"] += 1
                    continue
            proofs["proved"] += 1
            if not complement:
                return old_net
            out = fresh("net_")
            patch["cells"].append({"name": fresh(""), "function": ("not", ("pin", "A")), "pins": {"A": old_net},
                                   "output": out})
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
                    mapped[net] = f"{prefix}_q_{len(mapped)}"
                    patch["registers"].setdefault(name, {})[pin] = mapped[net]
                elif pin in old.instances.get(name, ("", {}))[1]:
                    # A copy routed below M5 stands for the register's own net
                    equal = by_value.get(derive.leaf_values(leaf).tobytes())
                    own = old.instances[name][1][pin]
                    mapped[net] = equal[0] if equal and tops.get(own, 9) > 4 and not equal[1][0] else own
                else:
                    sys.exit(f"spare_patch: register output {name}/{pin} not in the layout")
            elif leaf[0] == "port" and net in old.ports:
                buffered = by_value.get(derive.leaf_values(leaf).tobytes())
                mapped[net] = buffered[0] if buffered else net
            elif leaf[0] == "const":
                mapped[net] = "1'b" + leaf[1]
            else:
                sys.exit(f"spare_patch: {leaf} has no counterpart in the layout")
            return mapped[net]
        match = found(net)
        if match is not None:
            mapped[net] = match
            return match
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        tree = new.functions[(derive.base_of(cell), pin)]
        out = fresh("net_")
        mapped[net] = out
        entry = {"name": fresh(""), "function": tree, "pins": {}, "output": out}
        patch["cells"].append(entry)
        for p, n in pins.items():
            if p not in derive.OUTPUT_PINS and (derive.base_of(cell), p) not in new.functions:
                entry["pins"][p] = layout_net(n)
        return out

    # New registers: outputs first, then their next state
    for name in added:
        for pin, net in new.instances[name][1].items():
            if pin in derive.OUTPUT_PINS:
                layout_net(net)
    for name in added:
        twin = None
        for mine, theirs in twins:
            if twin is None and name.split("$")[0].endswith("." + mine):
                stem = name.split("$")[0][:-len(mine)] + theirs
                matches = [n for n in old.instances if n.split("$")[0] == stem]
                twin = matches[0] if len(matches) == 1 else None
        for pin, net in new.instances[name][1].items():
            if pin != "CLK" and pin not in derive.OUTPUT_PINS:
                target = None
                if twin and pin == "D":
                    target = twin_register(old, new, name, twin, by_value, mapped, patch, fresh, log)
                    if target is not None:
                        log(f"  {name.split('$')[0]}: copied from its twin {twin.split('$')[0]}")
                patch["registers"].setdefault(name, {})[pin] = target or layout_net(net)

    # Pool of routed nets for the substitutions
    pool_names = [entry[0] for entry in by_value.values() if not entry[1][0]]
    all_values = dict(old_values)
    for name in old_registers:
        for pin, net in old.instances[name][1].items():
            if pin in derive.OUTPUT_PINS and net in old.loads:
                all_values[net] = derive.leaf_values(("seq", name, pin))
    pool_names = [n for n in pool_names if n in all_values]
    pool = (pool_names, np.stack([all_values[n] for n in pool_names]))

    # Changed registers
    # A next state that differs from the old one by the value of one new
    # register alone (old D and or or the register) takes one gate; others
    # go through release 1.1's single-term search and then a copied cone.
    for name in changed:
        for pin, net in new.instances[name][1].items():
            if pin == "CLK" or pin in derive.OUTPUT_PINS:
                continue
            d_old = old.instances[name][1][pin]
            found_substitution = substitute(old, new, name, pin, net, d_old, added, mapped, patch, fresh,
                                            timeout, pool, proofs, tops, places)
            if found_substitution is not None:
                replaced, target = found_substitution
                log(f"  {name.split('$')[0]}: one gate on {replaced}")
                for reader, reader_pin in old.loads[replaced]:
                    patch["moves"].append({"inst": reader, "pin": reader_pin, "net": target, "old": replaced,
                                           "register": name})
                continue
            target = layout_net(net)
            log(f"  {name.split('$')[0]}: copied cone")
            if target == d_old:
                sys.exit(f"spare_patch: {name}/{pin} is listed as changed but is unchanged")
            patch["moves"].append({"inst": name, "pin": pin, "net": target, "old": d_old})
    # Taps below M5
    # A routed net above M4 that the patch reads is replaced by a net of the
    # same value, or of the opposite value behind an inverter, routed lower.
    produced = {cell["output"] for cell in patch["cells"]}
    new_outputs = {net for pins in patch["registers"].values() for pin, net in pins.items()
                   if pin in derive.OUTPUT_PINS}
    register_values = {net: derive.leaf_values(("seq", name, pin)) for name in old_registers
                       for pin, net in old.instances[name][1].items() if pin in derive.OUTPUT_PINS}
    lowered = {}

    def lower(net, depth):
        """A net routed below M5 with the value of net, or None."""
        if net in produced or net in new_outputs or net.startswith("1'b") or tops.get(net, 0) <= 4:
            return net
        value = old_values.get(net, register_values.get(net))
        if value is not None:
            same = by_value.get(value.tobytes())
            opposite = by_value.get((~value).tobytes())
            if same and not same[1][0] and same[0] != net:
                return same[0]
            if opposite and not opposite[1][0]:
                out = fresh("net_")
                patch["cells"].append({"name": fresh(""), "function": ("not", ("pin", "A")),
                                       "pins": {"A": opposite[0]}, "output": out})
                produced.add(out)
                return out
        # Failing that, the gates that drive the net may be copied onto lower
        # inputs. This took the taps above M4 from 12 to 6 nets for 24 more
        # spares and left M5 to M7 changed all the same, so it is off.
        if depth == 0 or old.leaf(net) is not None:
            return None
        tree, inputs = old.gate(net)
        pins = {}
        for pin, source in inputs.items():
            pins[pin] = lower(source, depth - 1)
            if pins[pin] is None:
                return None
        out = fresh("net_")
        patch["cells"].append({"name": fresh(""), "function": tree, "pins": pins, "output": out})
        produced.add(out)
        return out

    for cell in list(patch["cells"]):
        for pin, net in cell["pins"].items():
            if net in produced or net in new_outputs or net.startswith("1'b") or tops.get(net, 0) <= 4:
                continue
            if net not in lowered:
                lowered[net] = lower(net, lower_depth) or net
            cell["pins"][pin] = lowered[net]
    kept = sorted(n for n, m in lowered.items() if m == n)
    log(f"taps above M4: {len(lowered)}, {len(lowered) - len(kept)} moved to lower nets, kept {', '.join(kept)}")
    log(f"logical patch: {len(added)} new registers, {len(changed)} changed, "
        f"{len(patch['cells'])} gates before mapping, {proofs['proved']} nets proved equal, "
        f"{proofs['refused']} candidates refused")
    return patch, added


def single_register_term(old, new, name, pin, net, d_old, added, mapped, patch, fresh, timeout, proofs):
    """new D = old D and/or a literal of one new register, proved, or None."""
    cones = derive.Cones(timeout)
    a = cones.define(old, d_old, "o")
    b = cones.define(new, net, "n")
    registers = [leaf for leaf in cones.leaves.values() if leaf[0] == "seq" and leaf[1] in added]
    if len(registers) != 1:
        return None
    register = registers[0]
    symbol = derive.leaf_symbol(register)
    for form in ("and", "or"):
        for positive in (True, False):
            literal = symbol if positive else f"(not {symbol})"
            result = f"({form} {a} {literal})"
            if cones.unsat(f"(not (= {b} {result}))"):
                proofs["proved"] += 1
                register_net = mapped[new.instances[register[1]][1][register[2]]]
                out = fresh("net_")
                tree = (form, [("pin", "A"), ("pin", "B") if positive else ("not", ("pin", "B"))])
                patch["cells"].append({"name": fresh(""), "function": tree,
                                       "pins": {"A": d_old, "B": register_net}, "output": out})
                return out
    proofs["refused"] += 1
    return None


def simulate_with(netlist, roots, override):
    """Values of the cones of roots, with some nets forced."""
    values = {}
    for net in netlist.order(roots):
        if net in override:
            values[net] = override[net]
            continue
        leaf = netlist.leaf(net)
        if leaf is not None:
            values[net] = derive.leaf_values(leaf)
        else:
            tree, inputs = netlist.gate(net)
            values[net] = derive.evaluate(tree, {p: values[n] for p, n in inputs.items()})
    return values


def simulate_with_leaves(netlist, roots, override, leaf_function):
    values = {}
    for net in netlist.order(roots):
        if net in override:
            values[net] = override[net]
            continue
        leaf = netlist.leaf(net)
        if leaf is not None:
            values[net] = leaf_function(leaf)
        else:
            tree, inputs = netlist.gate(net)
            values[net] = derive.evaluate(tree, {p: values[n] for p, n in inputs.items()})
    return values


def registers_reached(netlist, net, limit=400):
    """Registers that a net reaches through gates, or None past the limit."""
    found, seen, frontier = set(), set(), [net]
    while frontier:
        following = []
        for item in frontier:
            if item in seen:
                continue
            seen.add(item)
            if len(seen) > limit:
                return None
            for name, pin in netlist.loads.get(item, []):
                cell, pins = netlist.instances[name]
                if netlist.is_sequential(name) or cell.startswith("fake"):
                    found.add(name)
                    continue
                following += [n for p, n in pins.items() if netlist.is_output(cell, p)]
        frontier = following
    return found


SUBSTITUTIONS = (
    # name, gates, needs a routed net x, value from (n, x, literal)
    ("and", 1, False, lambda n, x, l: n & l),
    ("or", 1, False, lambda n, x, l: n | l),
    ("and_or", 1, True, lambda n, x, l: n & (x | l)),
    ("or_and", 1, True, lambda n, x, l: n | (x & l)),
)


def substitute(old, new, name, pin, net, d_old, added, mapped, patch, fresh, timeout, pool, proofs, tops, places):
    """One gate on one net of the old cone, with one new register, proved, or None.

    For each net n of the old next-state cone that reaches no other register,
    the values that n must take for the new next state are found by forcing n
    to 0 and 1, and a form of n, the register and at most one routed net that
    gives them is proved with the SMT solver.
    """
    cones = derive.Cones(timeout)
    b_symbol = cones.define(new, net, "n")
    registers = [leaf for leaf in cones.leaves.values() if leaf[0] == "seq" and leaf[1] in added]
    if len(registers) != 1:
        return None
    register = registers[0]
    register_value = derive.leaf_values(register)
    new_value = new.simulate([net])[net]
    pool_names, pool_matrix = pool

    def place_of(item):
        driver = old.driver.get(item)
        return places.get(driver[0]) if driver else None

    def distance_to(item):
        origin = place_of(item) or places.get(name)

        def measure(x):
            other = place_of(x)
            return manhattan(origin, other) if origin and other else 1e9
        return measure
    for candidate in [d_old] + [n for n in reversed(old.order([d_old])) if n != d_old]:
        if old.leaf(candidate) is not None or tops.get(candidate, 9) > 4:
            continue
        reached = registers_reached(old, candidate)
        if reached != {name}:
            continue
        zero = np.zeros(derive.WORDS, dtype=np.uint64)
        d0 = simulate_with(old, [d_old], {candidate: zero})[d_old]
        d1 = simulate_with(old, [d_old], {candidate: ~zero})[d_old]
        care = d0 ^ d1
        if np.any(~care & (d0 ^ new_value)):
            continue
        wanted = ~(d1 ^ new_value)
        n_value = simulate_with(old, [candidate], {})[candidate]
        on_models = None
        for form, _, needs_x, function in SUBSTITUTIONS:
            for positive in (True, False):
                literal = register_value if positive else ~register_value
                if needs_x:
                    values = function(n_value, pool_matrix, literal)
                    fits = ~np.any(care & (values ^ wanted), axis=1)
                    if fits.sum() > 8:
                        # Few random values reach the register through this
                        # net, so the pool is judged again on values that do.
                        if on_models is None:
                            found_models = care_models(old, new, net, d_old, candidate, cones)
                            if found_models is None:
                                break
                            model_leaf, mask = found_models
                            model_pool = old.simulate(pool_names, model_leaf)
                            model_matrix = np.stack([model_pool[n] for n in pool_names]) & mask
                            new_model = new.simulate([net], model_leaf)[net]
                            n_model = old.simulate([candidate], model_leaf)[candidate]
                            d1_model = simulate_with_leaves(old, [d_old], {candidate: np.array([derive.ALL_ONES])},
                                                            model_leaf)[d_old]
                            wanted_model = ~(d1_model ^ new_model) & mask
                            register_model = model_leaf(register)
                            on_models = (model_matrix, n_model, wanted_model, register_model, mask)
                        model_matrix, n_model, wanted_model, register_model, mask = on_models
                        literal_model = register_model if positive else ~register_model
                        model_values = function(n_model, model_matrix, literal_model) & mask
                        fits &= ~np.any(model_values ^ wanted_model, axis=1)
                    # Routed nets near the candidate are tried first
                    here = distance_to(candidate)
                    xs = sorted((pool_names[i] for i in np.nonzero(fits)[0]),
                                key=lambda x: (here(x), x))[:20]
                else:
                    values = function(n_value, None, literal)
                    xs = [None] if not np.any(care & (values ^ wanted)) else []
                for x in xs:
                    if prove_substitution(old, d_old, candidate, x, form, positive, register, b_symbol,
                                          cones):
                        proofs["proved"] += 1
                        register_net = mapped[new.instances[register[1]][1][register[2]]]
                        literal_tree = ("pin", "L") if positive else ("not", ("pin", "L"))
                        tree = {"and": ("and", [("pin", "N"), literal_tree]),
                                "or": ("or", [("pin", "N"), literal_tree]),
                                "and_or": ("and", [("pin", "N"), ("or", [("pin", "X"), literal_tree])]),
                                "or_and": ("or", [("pin", "N"), ("and", [("pin", "X"), literal_tree])])}[form]
                        out = fresh("net_")
                        pins = {"N": candidate, "L": register_net}
                        if x is not None:
                            pins["X"] = x
                        patch["cells"].append({"name": fresh(""), "function": tree, "pins": pins, "output": out})
                        return candidate, out
                    proofs["refused"] += 1
    return None


def cone_with(old, d_old, candidate, replaced, cones):
    """SMT lines and symbol of the old next state with one net replaced."""
    lines = []
    names = {}
    for item in old.order([d_old]):
        if item == candidate:
            names[item] = replaced
            continue
        leaf = old.leaf(item)
        if leaf is not None:
            names[item] = cones.define(old, item, "o")
            continue
        tree, inputs = old.gate(item)
        symbol = f"s{len(cones.lines)}_{len(names)}_{abs(hash(replaced)) % 100000}"
        lines.append(f"(define-fun {symbol} () Bool {derive.smt(tree, {p: names[n] for p, n in inputs.items()})})")
        names[item] = symbol
    return lines, names[d_old]


def care_models(old, new, net, d_old, candidate, cones, count=64):
    """Leaf values under which the candidate net decides the old next state."""
    lines0, d0 = cone_with(old, d_old, candidate, "false", cones)
    lines1, d1 = cone_with(old, d_old, candidate, "true", cones)
    saved = cones.lines
    cones.lines = saved + lines0 + lines1
    try:
        models = cones.models(f"(xor {d0} {d1})", count)
    finally:
        cones.lines = saved
    if not models:
        return None

    def model_leaf(leaf):
        word = int(derive.leaf_values(leaf, salt=0x5A5A)[0])
        for index, model in enumerate(models):
            if leaf in model:
                word = (word & ~(1 << index)) | (int(model[leaf]) << index)
        return np.array([word], dtype=np.uint64)

    mask = np.uint64((1 << len(models)) - 1) if len(models) < 64 else derive.ALL_ONES
    return model_leaf, mask


def prove_substitution(old, d_old, candidate, x, form, positive, register, b_symbol, cones):
    lines = []
    names = {}
    n_symbol = cones.define(old, candidate, "o")
    x_symbol = cones.define(old, x, "o") if x is not None else None
    literal = derive.leaf_symbol(register)
    if literal not in cones.leaves:
        cones.leaves[literal] = register
        cones.lines.append(f"(declare-const {literal} Bool)")
    if not positive:
        literal = f"(not {literal})"
    replaced = {"and": f"(and {n_symbol} {literal})", "or": f"(or {n_symbol} {literal})",
                "and_or": f"(and {n_symbol} (or {x_symbol} {literal}))",
                "or_and": f"(or {n_symbol} (and {x_symbol} {literal}))"}[form]
    for item in old.order([d_old]):
        if item == candidate:
            names[item] = replaced
            continue
        leaf = old.leaf(item)
        if leaf is not None:
            names[item] = cones.define(old, item, "o")
            continue
        tree, inputs = old.gate(item)
        symbol = f"s{len(cones.lines)}_{len(names)}"
        lines.append(f"(define-fun {symbol} () Bool {derive.smt(tree, {p: names[n] for p, n in inputs.items()})})")
        names[item] = symbol
    saved = cones.lines
    cones.lines = saved + lines
    try:
        return cones.unsat(f"(not (= {b_symbol} {names[d_old]}))")
    finally:
        cones.lines = saved


def twin_register(old, new, register, twin, by_value, mapped, patch, fresh, log):
    """Next state of a new register as a copy of its twin's old cone, on the new register's inputs.

    The leaves of the two cones in the new netlist are compared. Those of the
    twin alone are paired with those of the new register alone (the twin's
    own output with the new register's), and the old cone's gates that see a
    paired leaf are copied with the pairs exchanged. Buffers pass through.
    """
    def leaves(netlist, net):
        return {netlist.leaf(n) for n in netlist.order([net]) if netlist.leaf(n) is not None}

    new_d = new.instances[register][1]["D"]
    twin_d_new = new.instances[twin][1]["D"]
    mine, theirs = leaves(new, new_d), leaves(new, twin_d_new)
    only_mine = sorted(l for l in mine - theirs if l[0] != "const")
    only_theirs = sorted(l for l in theirs - mine if l[0] != "const")
    pairs = {}
    own = [l for l in only_theirs if l[0] == "seq" and l[1] == twin]
    mine_own = [l for l in only_mine if l[0] == "seq" and l[1] == register]
    if own and mine_own:
        pairs[own[0]] = mine_own[0]
        only_theirs.remove(own[0])
        only_mine.remove(mine_own[0])
    if len(only_theirs) != len(only_mine) or len(only_theirs) > 1:
        log(f"  twin {twin} of {register}: leaves do not pair ({only_theirs} / {only_mine})")
        return None
    for a, b in zip(only_theirs, only_mine):
        pairs[a] = b

    def layout_of(leaf):
        if leaf[0] == "seq":
            if leaf[1] in old.instances:
                return old.instances[leaf[1]][1][leaf[2]]
            return mapped[new.instances[leaf[1]][1][leaf[2]]]
        if leaf[0] == "port":
            buffered = by_value.get(derive.leaf_values(leaf).tobytes())
            return buffered[0] if buffered else leaf[1]
        raise ValueError(leaf)

    # Old nets of the twin's leaves, and what stands for them
    exchange = {}
    for a, b in pairs.items():
        exchange[layout_of(a)] = layout_of(b)
    d_old = old.instances[twin][1]["D"]
    copies = {}

    def copy(net):
        if net in exchange:
            return exchange[net]
        if net in copies:
            return copies[net]
        leaf = old.leaf(net)
        if leaf is not None:
            copies[net] = net
            return net
        tree, inputs = old.gate(net)
        inputs_copied = {p: copy(n) for p, n in inputs.items()}
        if all(inputs_copied[p] == n for p, n in inputs.items()):
            copies[net] = net
            return net
        cell = old.instances[old.driver[net][0]][0]
        if derive.base_of(cell).startswith(("BUF", "HB")):
            copies[net] = next(iter(inputs_copied.values()))
            return copies[net]
        out = fresh("net_")
        patch["cells"].append({"name": fresh(""), "function": tree, "pins": inputs_copied, "output": out})
        copies[net] = out
        return out

    result = copy(d_old)
    if result == d_old:
        log(f"  twin {twin} of {register}: no gate of the old cone sees a paired leaf")
        return None
    return result

# Mapping onto the spare kinds

def verilog_expression(tree, pins):
    kind = tree[0]
    if kind == "const":
        return f"1'b{int(tree[1])}"
    if kind == "pin":
        return pins[tree[1]]
    if kind == "not":
        return f"~({verilog_expression(tree[1], pins)})"
    operator = {"and": " & ", "or": " | "}[kind]
    return "(" + operator.join(verilog_expression(t, pins) for t in tree[1]) + ")"


def write_logic(patch, path):
    """The patch's gates as one module, with the layout's nets as ports."""
    produced = {cell["output"] for cell in patch["cells"]}
    used = []
    for cell in patch["cells"]:
        used += list(cell["pins"].values())
    wanted = [move["net"] for move in patch["moves"]]
    for pins in patch["registers"].values():
        wanted += [net for pin, net in pins.items() if pin not in derive.OUTPUT_PINS]
    inputs = sorted({n for n in used if n not in produced and not n.startswith("1'b")})
    outputs = sorted({n for n in wanted if n in produced})
    ports = {n: f"i{k}" for k, n in enumerate(inputs)}
    ports.update({n: f"o{k}" for k, n in enumerate(outputs)})
    wires = {}
    lines = ["module spare_logic ("]
    lines.append(",\n".join([f"  input  {ports[n]}" for n in inputs] + [f"  output {ports[n]}" for n in outputs]))
    lines.append(");")
    for cell in patch["cells"]:
        out = cell["output"]
        if out not in ports:
            wires[out] = f"w{len(wires)}"
            lines.append(f"  wire {wires[out]};")

    def name(net):
        if net.startswith("1'b"):
            return net
        return ports.get(net) or wires[net]

    for cell in patch["cells"]:
        pins = {p: name(n) for p, n in cell["pins"].items()}
        lines.append(f"  assign {name(cell['output'])} = {verilog_expression(cell['function'], pins)};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return {v: k for k, v in ports.items()}


def read_mapped(path, ports):
    """Cells and pass-throughs of the mapped module, on the layout's net names."""
    text = open(path).read()
    cells = []
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, instance, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {p: n.strip().lstrip("\\").strip()
                for p, n in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}
        cells.append({"master": master, "pins": pins})

    def resolve(net):
        seen = 0
        while net in aliases and seen < 10:
            net, seen = aliases[net], seen + 1
        if net in ports or net.startswith("1'b"):
            return ports.get(net, net)
        return "mute_map" + re.sub(r"\W", "_", net)

    for cell in cells:
        cell["pins"] = {p: resolve(n) for p, n in cell["pins"].items()}
    outputs = {ports[k]: resolve(v) for k, v in aliases.items() if k in ports}
    return cells, outputs


def simplify(cells, outputs, log):
    """Pairs that one spare plays: an inverter behind a NAND2 or NOR2 becomes an AO21."""
    loads = defaultdict(int)
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin != "Y":
                loads[net] += 1
    for net in outputs.values():
        loads[net] += 1
    driver = {cell["pins"]["Y"]: cell for cell in cells if "Y" in cell["pins"]}
    merged = 0
    for cell in list(cells):
        if KIND_OF_MASTER.get(cell["master"]) != "inv":
            continue
        source = driver.get(cell["pins"]["A"])
        if source is None or loads[cell["pins"]["A"]] != 1:
            continue
        kind = KIND_OF_MASTER.get(source["master"])
        if kind == "nand":
            new = {"A1": source["pins"]["A"], "A2": source["pins"]["B"], "B": "1'b0"}
        elif kind == "nor":
            new = {"A1": source["pins"]["A"], "A2": "1'b1", "B": source["pins"]["B"]}
        else:
            continue
        new["Y"] = cell["pins"]["Y"]
        cells.remove(source)
        cell["master"] = SPARE_KINDS["ao21"][0]
        cell["pins"] = new
        merged += 1
    log(f"mapping: {merged} inverter pairs merged into AO21")
    return cells


# Spares and places

def component_places(design, masters_size):
    places = {}
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            continue
        width, height = masters_size.get(master, (0.0, 0.0))
        units = design["units"]
        places[name.replace("\\", "")] = (x / units + width / 2, y / units + height / 2)
    return places


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def spare_inventory(spares, places, prefix):
    inventory = []
    pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(nand|nor|xor|ao21|inv|buf|mux_select|mux|flop_(\w+)|tie_low|tie_high)$")
    for name, (master, pins) in spares.items():
        match = pattern.match(name)
        if not match:
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        domain = None
        if kind.startswith("flop_"):
            kind, domain = "flop", match.group(3)
        if kind == "mux_select":
            continue
        inventory.append({"spare": name, "kind": kind, "cluster": cluster, "domain": domain,
                          "master": master, "pins": pins, "place": places[name]})
    return inventory


def clock_domain(netlist, register):
    """The functional clock port behind a register's clock pin, traced through any cell."""
    start = netlist.instances[register][1]["CLK"]
    seen, frontier = set(), [start]
    while frontier:
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            if net in DOMAINS:
                return net
            if net in netlist.driver:
                name, _ = netlist.driver[net]
                cell, pins = netlist.instances[name]
                if cell.startswith("ICG"):
                    following.append(pins["CLK"])
                elif not netlist.is_sequential(name):
                    following += [n for p, n in pins.items() if p not in derive.OUTPUT_PINS]
        frontier = following
    sys.exit(f"spare_patch: no functional clock behind {register}")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Scan chains

def trace_chains(old, places, prefix):
    """Chains as lists of links (previous flop, the net into SI, next flop)."""
    scan_flops = [n for n, (cell, pins) in old.instances.items()
                  if cell.startswith("SDF") and not n.startswith(prefix)]
    source = {}
    for name in scan_flops:
        net = old.instances[name][1]["SI"]
        walk = net
        for _ in range(20):
            if walk not in old.driver:
                break
            driver, pin = old.driver[walk]
            cell, pins = old.instances[driver]
            if cell.startswith("SDF"):
                source[name] = (driver, net)
                break
            inputs = [n for p, n in pins.items() if p not in derive.OUTPUT_PINS]
            if len(inputs) != 1:
                break
            walk = inputs[0]
        else:
            pass
        if name not in source:
            source[name] = (None, net)
    following = {prev: name for name, (prev, _) in source.items() if prev}
    chains = []
    for name, (prev, _) in source.items():
        if prev is None:
            chain = [name]
            while chain[-1] in following:
                chain.append(following[chain[-1]])
            chains.append(chain)
    return chains, source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for cell sizes")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--changed", action="append", default=[])
    parser.add_argument("--twin", action="append", default=[],
                        help="NEW=OLD: a new register whose name holds NEW copies the cone of the one with OLD")
    parser.add_argument("--map-command", required=True,
                        help="command that maps {input} onto the spare kinds into {output}")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--chain-spread", type=float, default=0.10,
                        help="largest relative difference of chain lengths")
    parser.add_argument("--avoid", action="append", default=[], help="spare that the patch must not use")
    parser.add_argument("--buffer-length", type=float, default=80.0,
                        help="um of load distance above which a new net is buffered")
    parser.add_argument("--buffer-reach", type=float, default=20.0,
                        help="um from the driver beyond which a load goes behind the buffer")
    parser.add_argument("--lower-depth", type=int, default=0,
                        help="gates that may be copied to move a tap off a net routed above M4")
    parser.add_argument("--timeout", type=int, default=60)
    parser.add_argument("--work", required=True)
    parser.add_argument("-o", "--output", required=True, help="pin connections for the layout stage")
    parser.add_argument("--map", required=True, help="spare map")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    log_lines = []

    def log(text):
        print(text)
        log_lines.append(text)

    functions = derive.read_functions(arguments.liberty)
    logic_path, spares = split_spares(arguments.layout, arguments.prefix, work)
    old = derive.Netlist(logic_path, functions)
    new = derive.Netlist(arguments.new, functions)
    tops = net_layers(arguments.def_file)
    design = read_def(arguments.def_file)
    places = component_places(design, lef_sizes(arguments.lef))
    twins = [tuple(item.split("=", 1)) for item in arguments.twin]
    patch, added = logical_patch(old, new, arguments.changed, twins, tops, places, "mute", arguments.timeout, log,
                                 arguments.lower_depth)

    # Mapping
    ports = write_logic(patch, work / "logic.v")
    mapped_path = work / "mapped.v"
    command = arguments.map_command.format(input=work / "logic.v", output=mapped_path)
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    (work / "map.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not mapped_path.exists():
        sys.exit(f"spare_patch: mapping failed, log {work / 'map.log'}")
    cells, outputs = read_mapped(mapped_path, ports)
    unknown = sorted({c["master"] for c in cells if c["master"] not in KIND_OF_MASTER
                      and not c["master"].startswith("TIE")})
    if unknown:
        sys.exit(f"spare_patch: mapping used cells that no spare plays: {unknown}")
    ties = [c for c in cells if c["master"].startswith("TIE")]
    constant = {c["pins"].get("H") or c["pins"].get("L"): ("1'b1" if "HI" in c["master"] else "1'b0")
                for c in ties}
    cells = [c for c in cells if not c["master"].startswith("TIE")]
    for cell in cells:
        cell["pins"] = {p: constant.get(n, n) for p, n in cell["pins"].items()}
    cells = simplify(cells, outputs, log)
    counts = defaultdict(int)
    for cell in cells:
        counts[KIND_OF_MASTER[cell["master"]]] += 1
    log("mapping: " + ", ".join(f"{counts[k]} {k}" for k in sorted(counts)) + f", {len(added)} flops")

    # Functions to play
    # Each mapped gate is named by the register pin or new net it drives.
    def final_net(net):
        return outputs.get(net, net)

    reads = defaultdict(list)
    for move in patch["moves"]:
        register = move.get("register", move["inst"]).split("$")[0]
        reads[final_net(move["net"])].append(f"{register} {'D' if 'register' in move else move['pin']}")
    for register, pins in patch["registers"].items():
        for pin, net in pins.items():
            if pin not in derive.OUTPUT_PINS:
                reads[final_net(net)].append(f"{register.split('$')[0]} {pin}")

    # Each gate is named by the register pins that it feeds, through the
    # other gates of the fix
    readers = defaultdict(list)
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin != "Y":
                readers[net].append(cell["pins"]["Y"])

    def sinks(net, seen):
        if net in seen:
            return set()
        seen.add(net)
        found = set(reads.get(net, []))
        for following in readers.get(net, []):
            found |= sinks(following, seen)
        return found

    functions_to_play = []
    for index, cell in enumerate(cells):
        kind = KIND_OF_MASTER[cell["master"]]
        out = cell["pins"]["Y"]
        feeds = sorted(sinks(out, set()))
        label = ("to " if reads.get(out) else "in the cone of ") + ", ".join(feeds) if feeds else f"gate {index}"
        functions_to_play.append({"function": f"{kind.upper()} {label}", "kind": kind, "pins": cell["pins"],
                                  "output_pin": "Y"})
    register_outputs = {}
    for register in added:
        pins = patch["registers"][register]
        domain = clock_domain(new, register)
        register_outputs[register] = pins.get("QN")
        functions_to_play.append({"function": register.split("$")[0], "kind": "flop", "domain": domain,
                                  "pins": {"D": final_net(pins["D"]), "QN": pins.get("QN")},
                                  "output_pin": "QN"})

    # Pin places of the layout's nets
    pin_places = defaultdict(list)
    for name, (cell, pins) in old.instances.items():
        if name in places:
            for pin, net in pins.items():
                pin_places[net].append(places[name])
    for move in patch["moves"]:
        pin_places[final_net(move["net"])].append(places[move["inst"]])

    # Assignment
    # Flops first, then gates from the registers outward, each to the free
    # spare of its kind nearest the mean place of the pins that it joins;
    # three rounds let gates follow the spares chosen for their neighbours.
    inventory = [s for s in spare_inventory(spares, places, arguments.prefix) if s["spare"] not in arguments.avoid]
    chosen = {}
    for _ in range(3):
        taken = set()
        assigned = {}
        net_places = defaultdict(list)
        for index, item in enumerate(functions_to_play):
            if index in chosen:
                for net in item["pins"].values():
                    if net and not net.startswith("1'b"):
                        net_places[net].append(chosen[index]["place"])
        order = sorted(range(len(functions_to_play)),
                       key=lambda i: (functions_to_play[i]["kind"] != "flop", i))
        for index in order:
            item = functions_to_play[index]
            points = []
            for net in item["pins"].values():
                if net and not net.startswith("1'b"):
                    points += pin_places.get(net, []) + [p for p in net_places.get(net, [])
                                                         if index not in chosen or p != chosen[index]["place"]]
            target = centroid(points) or (0.0, 0.0)
            candidates = [s for s in inventory if s["spare"] not in taken and s["kind"] == item["kind"]
                          and (item["kind"] != "flop" or s["domain"] == item["domain"])]
            if not candidates:
                sys.exit(f"spare_patch: no free spare of kind {item['kind']} for {item['function']}")
            best = min(candidates, key=lambda s: (manhattan(s["place"], target), s["spare"]))
            taken.add(best["spare"])
            assigned[index] = dict(best, target=target, distance=manhattan(best["place"], target))
        chosen = assigned

    # Connections
    connections = []
    new_nets = set()
    spare_of_register = {}
    tie_of_cluster = {}
    for item in inventory:
        if item["kind"] in ("tie_low", "tie_high"):
            net = next(iter(item["pins"].values()))
            tie_of_cluster[(item["cluster"], item["kind"])] = net

    def tie(cluster, value):
        return tie_of_cluster[(cluster, "tie_high" if value == "1'b1" else "tie_low")]

    produced = {cell["pins"]["Y"] for cell in cells}
    for index, item in enumerate(functions_to_play):
        spare = chosen[index]
        if item["kind"] == "flop":
            spare_of_register[item["function"]] = spare["spare"]
        for pin, net in item["pins"].items():
            if net is None:
                continue
            if net.startswith("1'b"):
                net = tie(spare["cluster"], net)
            elif net in produced or net.startswith("mute"):
                new_nets.add(net)
            connections.append([spare["spare"], pin, net])
    for move in patch["moves"]:
        net = final_net(move["net"])
        if net.startswith("1'b"):
            sys.exit(f"spare_patch: {move['inst']}/{move['pin']} maps to a constant")
        connections.append([move["inst"], move["pin"], net])

    # Scan
    # Each new flop joins the chain of its domain whose link it lengthens
    # least, among chains that stay within the spread after it.
    chains, source = trace_chains(old, places, arguments.prefix)
    domain_of_chain = []
    for chain in chains:
        domains = {clock_domain(old, name) for name in chain}
        domain_of_chain.append(domains.pop() if len(domains) == 1 else None)
    lengths = [len(c) for c in chains]
    scan_en_nets = defaultdict(list)
    for name, (cell, pins) in old.instances.items():
        if cell.startswith("SDF") and not name.startswith(arguments.prefix) and name in places:
            scan_en_nets[pins["SE"]].append(places[name])
    scan_rows = []
    for index, item in enumerate(functions_to_play):
        if item["kind"] != "flop":
            continue
        spare = chosen[index]
        best = None
        for chain_index, chain in enumerate(chains):
            if domain_of_chain[chain_index] != item["domain"]:
                continue
            grown = lengths[:]
            grown[chain_index] += 1
            if (max(grown) - min(grown)) / min(grown) > arguments.chain_spread:
                continue
            for position in range(1, len(chain)):
                previous, following = chain[position - 1], chain[position]
                if tops.get(source.get(following, (None, ""))[1], 9) > 4:
                    continue
                added_length = (manhattan(places[previous], spare["place"])
                                + manhattan(spare["place"], places[following])
                                - manhattan(places[previous], places[following]))
                key = (added_length, chain_index, position)
                if best is None or key < best[0]:
                    best = (key, chain_index, position, previous, following)
        if best is None:
            sys.exit(f"spare_patch: no chain of {item['domain']} can take {item['function']}")
        _, chain_index, position, previous, following = best
        chains[chain_index].insert(position, spare["spare"])
        lengths[chain_index] += 1
        si_net = source[following][1]
        qn_net = item["pins"]["QN"]
        connections.append([spare["spare"], "SI", si_net])
        connections.append([following, "SI", qn_net])
        enable = min((n for n in scan_en_nets if tops.get(n, 9) <= 4),
                     key=lambda n: (min(manhattan(p, spare["place"]) for p in scan_en_nets[n]), n))
        connections.append([spare["spare"], "SE", enable])
        scan_rows.append({"flop": spare["spare"], "chain": chain_index, "after": previous, "before": following,
                          "length": lengths[chain_index], "scan_enable": enable})
    log(f"scan: chain lengths {min(lengths)} to {max(lengths)}")

    # Buffers on long fix nets
    # A spare gate or flop (x1) cannot drive a net that runs far across the
    # block within the slew limit, so where a new net's loads add up to more
    # than --buffer-length from its driver, the loads beyond --buffer-reach go
    # behind the free spare buffer nearest to them.
    where = {item["spare"]: item["place"] for item in inventory}

    def place(inst):
        return where.get(inst) or places.get(inst)

    output_pins = {"Y", "QN"}
    buffered = []
    for net in sorted(new_nets):
        drivers = [(i, p) for i, p, n in connections if n == net and p in output_pins]
        loads = [(k, (i, p)) for k, (i, p, n) in enumerate(connections) if n == net and p not in output_pins]
        if len(drivers) != 1 or not loads:
            continue
        origin = place(drivers[0][0])
        length = sum(manhattan(origin, place(i)) for _, (i, _) in loads)
        far = [(k, (i, p)) for k, (i, p) in loads if manhattan(origin, place(i)) > arguments.buffer_reach]
        if length <= arguments.buffer_length or not far:
            continue
        target = centroid([place(i) for _, (i, _) in far])
        taken = {entry[0] for entry in connections}
        free = [s for s in inventory if s["kind"] == "buf" and s["spare"] not in taken]
        if not free:
            sys.exit(f"spare_patch: no free spare buffer for {net}")
        buffer = min(free, key=lambda s: (manhattan(s["place"], target), s["spare"]))
        out = f"{net}_buffered"
        new_nets.add(out)
        for k, (i, p) in far:
            connections[k] = [i, p, out]
        connections += [[buffer["spare"], "A", net], [buffer["spare"], "Y", out]]
        functions_to_play.append({"function": f"BUF to the far loads of {net}", "kind": "buf", "pins": {}})
        chosen[len(functions_to_play) - 1] = dict(buffer, target=target,
                                                  distance=manhattan(buffer["place"], target))
        buffered.append(f"{net} ({length:.0f} um, {len(far)} far loads)")
    log(f"buffers: {len(buffered)} long nets buffered{': ' if buffered else ''}{', '.join(buffered)}")

    # Released spare pins
    # The mux's select inverter stays on its own net unless it is used, so an
    # AO22 that plays a gate takes its A2 off that net; the layout stage
    # disconnects every pin of a used spare that the patch does not name.
    spare_map = {"cells": []}
    for index, item in enumerate(functions_to_play):
        spare = chosen[index]
        spare_map["cells"].append({"function": item["function"], "kind": item["kind"], "spare": spare["spare"],
                                   "cluster": spare["cluster"], "domain": item.get("domain"),
                                   "distance_um": round(spare["distance"], 1)})
    used = {entry["spare"] for entry in spare_map["cells"]}
    ties_used = {}
    for spare, pin, net in connections:
        if spare in used and net.startswith(arguments.prefix):
            ties_used[(spare, pin)] = net

    moves_of_nets = sorted({net for _, _, net in connections if not net.startswith(arguments.prefix)}
                           - new_nets)
    result = {"new_nets": sorted(new_nets), "connections": connections, "used": sorted(used),
              "moves": patch["moves"], "scan": scan_rows, "tapped": moves_of_nets,
              "tapped_layers": {n: tops.get(n, 0) for n in moves_of_nets}}
    Path(arguments.output).write_text(json.dumps(result, indent=1) + "\n")
    Path(arguments.map).write_text(json.dumps(spare_map, indent=1) + "\n")
    worst = max(spare_map["cells"], key=lambda e: e["distance_um"])
    log(f"spares: {len(used)} used ({sum(1 for e in spare_map['cells'] if e['kind'] == 'flop')} flops), "
        f"largest distance {worst['distance_um']} um ({worst['spare']} for {worst['function']})")
    high = [n for n in moves_of_nets if tops.get(n, 0) > 4]
    log(f"nets tapped: {len(moves_of_nets)}, {len(high)} of them routed above M4 ({', '.join(high[:6])})")
    for entry in spare_map["cells"]:
        print(f"  {entry['function']:60s} {entry['spare']:28s} {entry['cluster']:3d} {entry['distance_um']:6.1f}")


if __name__ == "__main__":
    main()
