#!/usr/bin/env python3
"""Hold a layout's DEF and the flow settings to the floorplan and scan targets."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

SETTINGS = [
    "platform_dir", "tech_lef", "flavours", "macro_masters", "core_utilization",
    "aspect_ratio", "core_margin", "core_size", "die_size", "baseband_share", "macro_channel", "macro_halo",
    "min_row_width", "pin_layer_horizontal", "pin_layer_vertical", "m7_reserve_every",
    "m7_width", "signal_layers", "clock_layers", "top_signal_layer", "scan_chains",
    "scan_balance", "functional_clocks", "sync_first_stage", "crossing_launch",
]
WEST = ["clk_bb", "rst_bb_n", "dfe_a_*", "dfe_b_*"]
EAST = ["clk_dsm", "rst_dsm_n", "pulse_a*", "pulse_b*"]
NORTH = ["clk_ring", "rst_ring_n", "ring_*", "scan_*", "test_mode"]
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|INV)")
BUFFER_DEPTH = 64


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(
        f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value
    missing = set(SETTINGS) - set(settings)
    if missing:
        raise SystemExit(f"check_layout: settings missing: {sorted(missing)}")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [statement.strip() for statement in match.group(3).split(";\n")
                                 if statement.strip()]
    return found


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x), int(y), int(count) * int(step))
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    tracks = {layer: (int(start), int(count), int(step)) for start, count, step, layer in
              re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M)}
    design = {"units": units, "die": die, "rows": rows, "tracks": tracks, "components": {},
              "pins": {}, "obstructions": [], "soft_blockages": [], "nets": {},
              "special_m7": [], "routed_m7": [], "routed_layers": set()}
    parts = sections(text)
    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                         statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        else:
            name, master = statement.split()[1:3]
            design["components"][name] = (master, None, None, None)
    for statement in parts.get("PINS", []):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        box = None
        if place and shape:
            x, y = int(place.group(1)), int(place.group(2))
            x1, y1, x2, y2 = (int(value) for value in shape.groups())
            box = (x + x1, y + y1, x + x2, y + y2)
        design["pins"][name] = {
            "net": net, "direction": direction.group(1) if direction else "",
            "layers": layers, "special": "+ SPECIAL" in statement, "box": box}
    for statement in parts.get("BLOCKAGES", []):
        rect = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])[:4]]
        if statement.startswith("- LAYER M7"):
            design["obstructions"].append(rect)
        elif statement.startswith("- PLACEMENT") and "SOFT" in statement:
            design["soft_blockages"].append(rect)
    for statement in parts.get("SPECIALNETS", []):
        for layer, width, x in re.findall(r"(M7) (\d+) \+ SHAPE \S+ \( (-?\d+) -?\d+ \)", statement):
            design["special_m7"].append((int(x), max(int(width), 32)))
        for x in re.findall(r"\( (-?\d+) -?\d+ \) VIA(?:67|78)\b", statement):
            design["special_m7"].append((int(x), 32))
    for statement in parts.get("NETS", []):
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer, coordinates in re.findall(r"(?:ROUTED|NEW) (M\d+) ([^N]*)", routing):
            design["routed_layers"].add(layer)
            points = []
            for x, via in re.findall(r"\( (\S+) \S+(?: \S+)? \)|(VIA67\w*)", coordinates):
                if x:
                    points.append(points[-1] if x == "*" else int(x))
                elif points:
                    design["routed_m7"].append(points[-1])
            if layer == "M7":
                design["routed_m7"].extend(points)
    return design


class Checker:
    """Counts failures, except those whose key the pending list names."""

    def __init__(self, pending):
        self.pending = pending
        self.failures = []
        self.failed_keys = set()

    def expect(self, key, condition, message):
        key = f"check_layout.{key}"
        if condition:
            print(f"ok:   {message}")
        elif key in self.pending:
            print(f"OPEN: {message} [{key}: {self.pending[key]}]")
            self.failed_keys.add(key)
        else:
            print(f"FAIL: {message}")
            self.failures.append(message)
            self.failed_keys.add(key)

    def close(self):
        for key in sorted(set(self.pending) - self.failed_keys):
            print(f"FAIL: pending row {key} covers nothing that fails, so it must go")
            self.failures.append(key)


def read_pending(path):
    pending = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and words[0].startswith("check_layout."):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def read_spare_map(path):
    """Spare cells that a fix puts to use, by instance name, from its spare map."""
    try:
        with open(path) as handle:
            cells = json.load(handle)["cells"]
        used = {}
        for entry in cells:
            name, kind = entry["spare"], entry["kind"]
            if not isinstance(name, str) or not isinstance(kind, str):
                raise ValueError(f"entry {entry} names no spare or kind")
            if kind == "flop" and not isinstance(entry.get("domain"), str):
                raise ValueError(f"flop entry {name} names no domain")
            if name in used:
                raise ValueError(f"{name} is named twice")
            used[name] = entry
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ValueError(f"cannot read the spare map {path} ({error})") from error
    return used


def match_any(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--crossing-launch", action="append", default=[],
                        help="more registers that launch crossings, as a regular expression")
    parser.add_argument("--spare-map", help="spare map of a fix, whose spare flops in use must be on chains")
    arguments = parser.parse_args()

    used_flops = {}
    if arguments.spare_map:
        try:
            used_flops = {name: entry for name, entry in read_spare_map(arguments.spare_map).items()
                          if entry["kind"] == "flop"}
        except ValueError as error:
            print(f"FAIL: {error}")
            return 1

    settings = read_settings(arguments.settings)
    for pattern in arguments.crossing_launch:
        settings["crossing_launch"] = f"(?:{settings['crossing_launch']})|(?:{pattern})"
    flavours = settings["flavours"].split()
    lefs = [settings["tech_lef"]]
    lefs += [os.path.join(settings["platform_dir"], "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
             for flavour in flavours]
    lefs += [os.path.join(settings["platform_dir"], "lef", f"{macro}.lef")
             for macro in settings["macro_masters"].split()]
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    unit = design["units"]
    check = Checker(read_pending(arguments.pending))

    # Outline
    die = design["die"]
    core = [min(x for x, _, _ in design["rows"]), min(y for _, y, _ in design["rows"]),
            max(x + width for x, _, width in design["rows"]),
            max(y for _, y, _ in design["rows"]) + round(0.27 * unit)]
    margin = round(float(settings["core_margin"]) * unit)
    west, south = core[0] - die[0], core[1] - die[1]
    east, north = die[2] - core[2], die[3] - core[3]
    check.expect("outline", west == east and south == north and min(west, south) >= margin,
                 f"core {[value / unit for value in core]} centred in the die, margins {west / unit} um "
                 f"east and west, {south / unit} um north and south (at least {margin / unit} um)")
    width = (core[2] - core[0]) / unit
    height = (core[3] - core[1]) / unit
    die_width = (die[2] - die[0]) / unit
    die_height = (die[3] - die[1]) / unit
    aspect = float(settings["aspect_ratio"])
    check.expect("outline", die_width > die_height and abs(die_width / die_height - aspect) <= 0.005 * aspect,
                 f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f} "
                 f"(within 0.5% of {aspect}), long sides north and south")
    for name, size in (("core", (width, height)), ("die", (die_width, die_height))):
        wanted = [float(value) for value in settings[f"{name}_size"].split()]
        check.expect("outline", len(wanted) == 2 and all(abs(a - b) < 0.001 for a, b in zip(size, wanted)),
                     f"{name} {size[0]:.3f} x {size[1]:.3f} um, {' x '.join(f'{value:.3f}' for value in wanted)} "
                     f"in the settings")

    # Utilization
    area = 0.0
    for master, *_ in design["components"].values():
        if masters[master]["class"] != "CORE SPACER":
            size = masters[master]["size"]
            area += size[0] * size[1]
    utilization = area / (width * height)
    target = float(settings["core_utilization"])
    check.expect("utilization", target - 0.01 <= utilization <= target + 0.10,
                 f"utilization {100 * utilization:.1f}% (cells, taps and macros), "
                 f"sized for {100 * target:.0f}% at synthesis")

    # Macros
    macros = {name: value for name, value in design["components"].items()
              if masters[value[0]]["class"].startswith("BLOCK")}
    check.expect("macros", len(macros) == 14, f"{len(macros)} macros")
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        size = masters[master]["size"]
        boxes[name] = (x, y, x + round(size[0] * unit), y + round(size[1] * unit))
        check.expect("macros", orient in ("N", "FN"), f"{name} in {orient}, R0 (N) or MY (FN) only")
    boundary = core[0] + float(settings["baseband_share"]) * (core[2] - core[0])
    middle = (core[1] + core[3]) / 2
    channel = round(float(settings["macro_channel"]) * unit)
    for prefix, edge in (("u_chan_a", "north"), ("u_chan_b", "south")):
        band = sorted((box, name) for name, box in boxes.items()
                      if name.startswith(prefix) and "u_fifo" not in name)
        check.expect("macros", len(band) == 6, f"{edge} band holds {len(band)} of channel {prefix[-1].upper()}'s six tables")
        flush = all((box[3] == core[3]) if edge == "north" else (box[1] == core[1]) for box, _ in band)
        check.expect("macros", flush, f"{edge} band flush with the core's {edge} edge")
        check.expect("macros", all(box[2] <= boundary for box, _ in band),
                     f"{edge} band within the west {100 * float(settings['baseband_share']):.0f}%")
        check.expect("macros", bool(band) and band[0][0][0] == core[0], f"{edge} band starts at the core's west edge")
        orients = [macros[name][3] for _, name in band]
        check.expect("macros", orients == ["FN", "N"] * 3, f"{edge} band orientations {orients}, MY and R0 in pairs")
        gaps = [band[index + 1][0][0] - band[index][0][2] for index in range(len(band) - 1)]
        expected = [channel if index % 2 == 0 else 0 for index in range(len(gaps))]
        check.expect("macros", gaps == expected,
                     f"{edge} band gaps {[gap / unit for gap in gaps]} um, pin channels of "
                     f"{channel / unit} um and abutting backs")
        for index in range(0, len(band) - 1, 2):
            left, right = band[index][0], band[index + 1][0]
            mouth = max(left[1], right[1]) if edge == "north" else min(left[3], right[3])
            covered = any(rect[0] <= left[2] and rect[2] >= right[0]
                          and (rect[3] == mouth if edge == "north" else rect[1] == mouth)
                          for rect in design["soft_blockages"])
            check.expect("macros", covered, f"{edge} channel at x {left[2] / unit} um has a soft blockage over its mouth")
    for prefix, half in (("u_chan_a", "north"), ("u_chan_b", "south")):
        fifo = [box for name, box in boxes.items() if name.startswith(prefix) and "u_fifo" in name]
        placed = len(fifo) == 1 and fifo[0][0] - channel <= boundary <= fifo[0][2] + channel and (
            (fifo[0][1] + fifo[0][3]) / 2 > middle if half == "north" else (fifo[0][1] + fifo[0][3]) / 2 < middle)
        check.expect("macros", placed, f"channel {prefix[-1].upper()}'s FIFO at the clk_bb/clk_dsm boundary, {half} half")
    names = sorted(boxes)
    overlaps = [(a, b) for index, a in enumerate(names) for b in names[index + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    check.expect("macros", not overlaps, f"no overlapping macros {overlaps[:3]}")

    # Keep-outs
    halo = round(float(settings["macro_halo"]) * unit) - 1
    row_height = round(0.27 * unit)
    crowded = [(x, y) for x, y, length in design["rows"] for box in boxes.values()
               if x < box[2] + halo and box[0] - halo < x + length
               and y < box[3] + halo and box[1] - halo < y + row_height]
    check.expect("keepouts", not crowded, f"no row within {settings['macro_halo']} um of a macro {crowded[:3]}")
    short = [(x / unit, y / unit) for x, y, length in design["rows"]
             if length < float(settings["min_row_width"]) * unit]
    check.expect("keepouts", not short, f"no row piece under {settings['min_row_width']} um {short[:3]}")

    # Pins
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            check.expect("pins", set(pin["layers"]) == {"M9"}, f"supply pin {name} on M9 only ({sorted(set(pin['layers']))})")
            continue
        if pin["box"] is None:
            check.expect("pins", False, f"pin {name} is placed")
            continue
        x1, y1, x2, y2 = pin["box"]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if match_any(name, WEST):
            side, layer, on_edge = "west", settings["pin_layer_horizontal"], x1 == die[0]
        elif match_any(name, EAST):
            side, layer, on_edge = "east", settings["pin_layer_horizontal"], x2 == die[2]
        else:
            side, layer, on_edge = "north", settings["pin_layer_vertical"], y2 == die[3]
            on_edge = on_edge and x >= max(box[2] for box in boxes.values() if box[3] == core[3])
        if re.match(r"(clk|rst)_(bb|dsm)", name):
            on_edge = on_edge and abs(y - middle) <= 3 * unit
        elif re.match(r"(dfe|pulse)_a", name):
            on_edge = on_edge and y > middle
        elif re.match(r"(dfe|pulse)_b", name):
            on_edge = on_edge and y < middle
        known = match_any(name, WEST + EAST + NORTH)
        check.expect("pins", known and on_edge and pin["layers"] == [layer],
                     f"pin {name} on the {side} edge on {layer} "
                     f"(at {x / unit:.3f} {y / unit:.3f} um on {' '.join(pin['layers'])})")

    # Routing layers
    check.expect("routing_layers", settings["signal_layers"] == "M2-M7" and settings["top_signal_layer"] == "M7",
                 f"signal layers {settings['signal_layers']}, top {settings['top_signal_layer']}")
    lowest, highest = (int(layer[1:]) for layer in settings["clock_layers"].split("-"))
    check.expect("routing_layers", 2 <= lowest <= highest <= 7, f"clock layers {settings['clock_layers']} within M2-M7")
    high = sorted(layer for layer in design["routed_layers"] if int(layer[1:]) > 7)
    check.expect("routing_layers", not high, f"no signal wires above M7 {high}")

    # Reserved M7 tracks
    start, count, step = design["tracks"]["M7"]
    every = int(settings["m7_reserve_every"])
    half = round(float(settings["m7_width"]) * unit) // 2
    reserved = [start + index * step for index in range(0, count, every)]
    blocked = {(rect[0] + rect[2]) // 2 for rect in design["obstructions"]
               if rect[2] - rect[0] >= 2 * half and rect[1] <= die[1] and rect[3] >= die[3]}
    unblocked = [x for x in reserved if x not in blocked]
    check.expect("reserved_m7", not unblocked, f"{len(reserved) - len(unblocked)} of {len(reserved)} reserved M7 tracks "
                 f"(every {every} from x {start / unit} um) blocked over the whole height")
    touching = [x for x, shape_width in design["special_m7"] + [(x, 2 * half) for x in design["routed_m7"]]
                for track in [start + round((x - start) / (every * step)) * every * step]
                if abs(x - track) < half + shape_width // 2]
    check.expect("reserved_m7", not touching, f"no M7 shape on a reserved track ({len(design['special_m7'])} supply "
                 f"shapes and {len(design['routed_m7'])} signal points on M7, {len(touching)} touching)")

    # Scan chains
    loads = collections.defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net

    def master_of(component):
        return design["components"][component][0]

    def driver(net):
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif masters[master_of(component)]["pins"].get(pin) == "OUTPUT":
                return (component, pin)
        return None

    sources = {}

    def clock_sources(net, depth=0):
        if net in sources:
            return sources[net]
        sources[net] = set()
        found = set()
        source = driver(net)
        if source and source[0] == "PIN":
            found.add(source[1])
        elif source and depth < 200:
            component = source[0]
            master = master_of(component)
            if not masters[master]["class"].startswith("BLOCK"):
                inputs = ["CLK"] if SEQUENTIAL.match(master) else [
                    pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"]
                for pin in inputs:
                    if (component, pin) in net_of:
                        found |= clock_sources(net_of[(component, pin)], depth + 1)
        sources[net] = found
        return found

    clocks = settings["functional_clocks"].split()

    def domain(flop):
        found = clock_sources(net_of.get((flop, "CLK"), "")) & set(clocks)
        return found.pop() if len(found) == 1 else "unclear"

    def follow(net):
        """Scan inputs that the net reaches, directly or through buffers and inverters."""
        scan_loads = []
        nets = [net]
        for _ in range(BUFFER_DEPTH):
            buffered = []
            for current in nets:
                for component, pin in design["nets"].get(current, []):
                    if pin == "SI":
                        scan_loads.append(component)
                    elif component != "PIN" and pin == "A" and BUFFER.match(master_of(component)) \
                            and (component, "Y") in net_of:
                        buffered.append(net_of[(component, "Y")])
            nets = buffered
        return net, scan_loads

    def ends_at(net, seen=0):
        ports = [pin for component, pin in design["nets"].get(net, []) if component == "PIN"]
        if ports or seen >= BUFFER_DEPTH:
            return ports
        for component, pin in design["nets"].get(net, []):
            if component != "PIN" and pin == "A" and BUFFER.match(master_of(component)) \
                    and (component, "Y") in net_of:
                ports += ends_at(net_of[(component, "Y")], seen + 1)
        return ports

    chains = []
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in[")):
        index = port[len("scan_in["):-1]
        net, scan_loads = follow(design["pins"][port]["net"])
        flops = []
        while len(scan_loads) == 1 and len(flops) <= len(design["components"]):
            flop = scan_loads[0]
            flops.append(flop)
            net = net_of.get((flop, "QN"))
            if net is None:
                break
            net, scan_loads = follow(net)
        closed = f"scan_out[{index}]" in ends_at(net)
        domains = {domain(flop) for flop in flops}
        chains.append((index, flops, domains, closed))
        check.expect("scan_chains", closed and len(domains) == 1 and "unclear" not in domains,
                     f"chain {index}: {len(flops)} flops from {port} to scan_out[{index}], "
                     f"domain {sorted(domains)}")
        if flops:
            # A spare flop in use keeps its spare name, so the patterns also
            # see the register it plays in the fix.
            last = [flops[-1]] + ([used_flops[flops[-1]].get("function") or ""] if flops[-1] in used_flops else [])
            check.expect("scan_chains", not any(re.search(settings["sync_first_stage"], name)
                                                or re.search(settings["crossing_launch"], name) for name in last),
                         f"chain {index} ends on {' as '.join(last)}, neither a synchronizer's first stage "
                         f"nor a register that launches a crossing")
    check.expect("scan_chains", len([chain for chain in chains if chain[3]]) == int(settings["scan_chains"]),
                 f"{len([chain for chain in chains if chain[3]])} complete chains, "
                 f"{settings['scan_chains']} wanted")
    lengths = [len(chain[1]) for chain in chains if chain[3]]
    if lengths:
        spread = max(lengths) / max(min(lengths), 1) - 1
        per_domain = collections.Counter(next(iter(chain[2])) for chain in chains if chain[3])
        check.expect("scan_balance", spread <= float(settings["scan_balance"]),
                     f"chain lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% "
                     f"(at most {100 * float(settings['scan_balance']):.0f}%), chains by domain {dict(per_domain)}")
    # Spare flops off the chains, unless a fix uses them
    flops = {name for name, value in design["components"].items()
             if value[0].startswith("SDFH") and not name.startswith("spare_")}
    stitched = {flop for chain in chains for flop in chain[1]}
    if not used_flops:
        check.expect("scan_chains", flops == stitched, f"{len(stitched)} of {len(flops)} scan flops on a chain")
    else:
        chain_of = {flop: chain for chain in chains for flop in chain[1]}
        for name, entry in sorted(used_flops.items()):
            master = design["components"].get(name, ("none",))[0]
            chain = chain_of.get(name)
            found = f"on chain {chain[0]} of {sorted(chain[2])}" if chain else "on no chain"
            check.expect("scan_chains", master.startswith("SDFH") and chain is not None
                         and chain[2] == {entry["domain"]} and domain(name) == entry["domain"],
                         f"spare flop {name} ({master}) in use as {entry.get('function')}, "
                         f"clocked by {domain(name)}, "
                         f"{found}, {entry['domain']} in the spare map")
        flops |= set(used_flops)
        free = sorted(stitched - flops)
        check.expect("scan_chains", flops == stitched,
                     f"{len(stitched & flops)} of {len(flops)} scan flops on a chain ({len(used_flops)} spare in use), "
                     + (f"{len(free)} free spare flops on a chain {free[:3]}" if free else "no free spare flop on one"))

    check.close()
    opened = len(check.failed_keys & set(check.pending))
    if check.failures:
        print(f"check_layout: {len(check.failures)} failed, {opened} open")
        return 1
    print(f"check_layout: all passed, {opened} open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
