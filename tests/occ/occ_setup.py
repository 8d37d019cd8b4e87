"""Netlist, SDF and probes for the clock controller simulation.

    python3 tests/occ/occ_setup.py NETLIST DEF WORK_DIR [CORNER ...]

Each CORNER (ss, ff) needs WORK_DIR/CORNER/layout.sdf, written from the
layout's parasitics.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import gate_sim  # noqa: E402
import netlist  # noqa: E402

CONTROLLERS = (("bb", "clk_bb", "u_occ_bb"), ("dsm", "clk_dsm", "u_occ_dsm"))

# Delay taken from each SDF triple, and the sinks' minimum pulse width in ps
# (largest of the SDFH masters' Liberty tables at a clock slew of 80 ps, high
# and low). The unit-delay run is held to the SS figures.
CORNERS = {
    "unit": {"value": "typ", "min_high": 101, "min_low": 81},
    "ss": {"value": "max", "min_high": 101, "min_low": 81},
    "ff": {"value": "min", "min_high": 81, "min_low": 81},
}

# Side inputs of the cells on a clock path, by mode and cell family
# In func scan_clk rests low, so the output gate's B1 is 0.
SIDE_INPUTS = {
    "functional": {"AO22": {"A2": 1, "B1": 0, "B2": 0}, "ICG": {"ENA": 1, "SE": 0}},
    "scan": {"AO22": {"A1": 0, "A2": 0, "B2": 1}},
}

FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
LATCH = re.compile(r"^(DLL|DHL)")
SDF_TRIPLE = re.compile(r"\(([^()]*)\)")
CELLTYPE = re.compile(r'(\(CELLTYPE ")(\w+?)_ASAP7_75t_(?:L|SL)(")')


class SetupError(Exception):
    pass


# Clock paths in the netlist

class ClockPath:
    """Pins reached from one clock port through buffers, inverters, clock gates and output gates."""

    def __init__(self, design, port, gate_pin):
        self.design = design
        self.port = port
        self.steps = []
        self.sinks = []
        self.gated = set()
        self._walk(gate_pin)

    def _loads(self, bit):
        found = []
        for instance, pin, _ in self.design.loads.get(bit, []):
            if instance is None:
                found.extend(self._loads(pin))
            else:
                found.append((instance, pin))
        return found

    def _walk(self, gate_pin):
        queue = [(self.port, None, False, False)]
        while queue:
            bit, driver, past_gate, behind_gate = queue.pop(0)
            for instance, pin in self._loads(bit):
                cell = instance.cell
                output = None
                inverting = False
                if FLOP.match(cell) and pin == "CLK":
                    if past_gate:
                        self.sinks.append((instance, driver))
                        if behind_gate:
                            self.gated.add(instance.name)
                    continue
                if BUFFER.match(cell) and pin == "A":
                    output = "Y"
                elif INVERTER.match(cell) and pin == "A":
                    output = "Y"
                    inverting = True
                elif cell.startswith("ICG") and pin == "CLK":
                    output = "GCLK"
                elif cell.startswith("AO22") and is_controller_cell(instance):
                    output = "Y" if pin == gate_pin else None
                elif is_controller_cell(instance) and not LATCH.match(cell) and not FLOP.match(cell):
                    # Any other gate of a controller passes the clock on, so
                    # that a broken clock gate is still simulated and judged.
                    outputs = [p for p in instance.pins if self.design.is_output(instance, p)]
                    output = outputs[0] if len(outputs) == 1 else None
                if output is None:
                    continue
                self.steps.append((instance, pin, output, inverting, driver))
                # Registers behind the design's own clock gates see no edge
                # while the block idles, as it does here.
                queue.append((instance.pins[output][0], (instance, output),
                              past_gate or cell.startswith("AO22"),
                              behind_gate or (cell.startswith("ICG") and not is_controller_cell(instance))))


def is_controller_cell(instance):
    return any(re.match(re.escape(name) + r"[./]", instance.name) for _, _, name in CONTROLLERS)


def output_gate(design, controller):
    gates = [i for i in design.instances
             if re.match(re.escape(controller) + r"[./]", i.name) and i.cell.startswith("AO22")]
    if len(gates) != 1:
        raise SetupError("%s: expected one AO22 output gate, found %d" % (controller, len(gates)))
    return gates[0]


# SDF

def sdf_name(text):
    """Instance and pin of an SDF pin reference, or (None, port)."""
    parts = re.split(r"(?<!\\)\.", text)
    pin = parts[-1].replace("\\", "")
    if len(parts) == 1:
        return None, pin
    return ".".join(parts[:-1]).replace("\\", ""), pin


def sdf_value(text, which):
    """One number from an SDF triple such as 1.0::2.0, or None if empty."""
    text = text.strip()
    if not text:
        return None
    fields = text.split(":")
    if len(fields) == 1:
        fields = fields * 3
    index = {"min": 0, "typ": 1, "max": 2}[which]
    value = fields[index] if fields[index] else None
    return float(value) if value is not None else None


def rise_and_fall(text):
    """Rising and falling triples of an SDF delay; one triple serves both."""
    triples = SDF_TRIPLE.findall(text)
    if not triples:
        raise SetupError("no delay in SDF text " + text.strip())
    return (triples[0], triples[1] if len(triples) > 1 else triples[0])


class Delays:
    """IOPATH and INTERCONNECT delays of the chosen instances, read from one SDF."""

    def __init__(self, path, instances, which):
        self.which = which
        self.iopaths = {}
        self.interconnects = {}
        self.cell_types = {}
        instance = None
        cell_type = None
        condition = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("(INSTANCE"):
                    name = text[len("(INSTANCE"):].rstrip(")").strip()
                    instance = name.replace("\\", "") if name else ""
                    if instance in instances:
                        self.cell_types[instance] = cell_type
                elif text.startswith("(CELLTYPE"):
                    cell_type = text.split('"')[1]
                elif text.startswith("(INTERCONNECT"):
                    words = text[1:].split(None, 3)
                    source = sdf_name(words[1])
                    if source[0] in instances or (source[0] is None and source[1] in instances):
                        self.interconnects[(source, sdf_name(words[2]))] = rise_and_fall(words[3])
                elif text.startswith("(COND"):
                    condition = text[len("(COND"):].strip()
                elif text.startswith("(IOPATH"):
                    if instance in instances:
                        self._iopath(instance, condition, text)
                    condition = None
        if not self.iopaths:
            raise SetupError(path + ": no IOPATH of the clock path cells")

    def _iopath(self, instance, condition, text):
        body = text[len("(IOPATH"):]
        edge = None
        match = re.match(r"\s*\((posedge|negedge)\s+(\w+)\)\s+(\w+)\s+(.*)", body)
        if match:
            edge, source, target, rest = match.groups()
        else:
            source, target, rest = body.split(None, 2)
        rise, fall = rise_and_fall(rest)
        self.iopaths.setdefault((instance, source, target), []).append((condition, edge, rise, fall))

    def cell_delay(self, instance, source, target, rising_in, rising_out, sides):
        rows = self.iopaths.get((instance.name, source, target))
        if not rows:
            raise SetupError("no IOPATH %s -> %s of %s in the SDF" % (source, target, instance.name))
        chosen = None
        plain = None
        for condition, edge, rise, fall in rows:
            if edge and (edge == "posedge") != rising_in:
                continue
            value = sdf_value(rise if rising_out else fall, self.which)
            if value is None:
                continue
            if condition is None:
                plain = value
            elif chosen is None and holds(condition, sides):
                chosen = value
        if chosen is None:
            chosen = plain
        if chosen is None:
            raise SetupError("no delay for %s %s -> %s" % (instance.name, source, target))
        return chosen

    def wire_delay(self, source, target, rising):
        entry = self.interconnects.get((source, target))
        if entry is None:
            return None
        return sdf_value(entry[0] if rising else entry[1], self.which)


def holds(condition, values):
    """Value of an SDF condition such as (A2 & ~B1) | B2 with the given pin values."""
    expression = condition.replace("~", " not ").replace("&", " and ").replace("|", " or ")
    try:
        return bool(eval(expression, {"__builtins__": {}}, dict(values)))
    except NameError:
        return False


def arrivals(path, delays, mode):
    """Arrival at each sink of the port's rising and falling edges, in ps, with the sink's polarity."""
    family_sides = SIDE_INPUTS[mode]
    times = {(None, path.port): (0.0, 0.0, False)}

    def key(reference):
        instance, pin = reference
        return (instance.name, pin) if instance is not None else (None, pin)

    def wire(driver, instance, pin, rising):
        source = (None, path.port) if driver is None else (driver[0].name, driver[1])
        delay = delays.wire_delay(source, (instance.name, pin), rising)
        if delay is None:
            raise SetupError("no INTERCONNECT into %s/%s in the SDF" % (instance.name, pin))
        return delay

    def start(driver):
        return times[(None, path.port)] if driver is None else times[key(driver)]

    for instance, pin, output, inverting, driver in path.steps:
        rise_at, fall_at, inverted = start(driver)
        family = next((f for f in family_sides if instance.cell.startswith(f)), None)
        sides = family_sides.get(family, {})
        edge_rises = not inverted
        rise_in = rise_at + wire(driver, instance, pin, edge_rises)
        fall_in = fall_at + wire(driver, instance, pin, not edge_rises)
        out_rises = edge_rises != inverting
        rise_out = rise_in + delays.cell_delay(instance, pin, output, edge_rises, out_rises, sides)
        fall_out = fall_in + delays.cell_delay(instance, pin, output, not edge_rises, not out_rises, sides)
        times[(instance.name, output)] = (rise_out, fall_out, inverted != inverting)

    result = {}
    for instance, driver in path.sinks:
        rise_at, fall_at, inverted = start(driver)
        rise_at += wire(driver, instance, "CLK", not inverted)
        fall_at += wire(driver, instance, "CLK", inverted)
        result[instance.name] = (rise_at, fall_at, inverted)
    for _, _, controller in CONTROLLERS:
        gate = output_gate(path.design, controller)
        if (gate.name, "Y") in times:
            result[gate.name] = times[(gate.name, "Y")]
    return result


# Probes

def placements(def_path, names):
    """Placed origin of each named component in the DEF, in um."""
    wanted = set(names)
    found = {}
    unit = 1000.0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                if name in wanted:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        found[name] = (int(match.group(1)) / unit, int(match.group(2)) / unit)
    missing = wanted - set(found)
    if missing:
        raise SetupError("%s: %d sinks not placed, such as %s" % (def_path, len(missing), sorted(missing)[0]))
    return found


def choose_leaves(sinks, timing, places, pin_side):
    """Five register clock pins of one tree: the earliest and latest by arrival at SS, then the
    farthest north, the farthest south and the farthest from the clock pin."""
    names = [instance.name for instance, _ in sinks]
    by_arrival = sorted(names, key=lambda n: (timing[n][0], n))
    far = -1 if pin_side == "east" else 1
    rules = [
        ("earliest", by_arrival),
        ("latest", by_arrival[::-1]),
        ("north", sorted(names, key=lambda n: (-places[n][1], n))),
        ("south", sorted(names, key=lambda n: (places[n][1], n))),
        ("far", sorted(names, key=lambda n: (-far * places[n][0], n))),
    ]
    chosen = []
    for rule, ranking in rules:
        name = next((n for n in ranking if n not in [c[1] for c in chosen]), None)
        if name is None:
            raise SetupError("fewer than %d registers on a tree" % len(rules))
        chosen.append((rule, name))
    return chosen


def fold_sdf(source, target):
    with open(source) as handle:
        text = handle.read()
    text, count = CELLTYPE.subn(r"\1\2_ASAP7_75t_R\3", text)
    with open(target, "w") as handle:
        handle.write(text)
    return count


def main():
    if len(sys.argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, def_path, work_dir = sys.argv[1:4]
    corners = sys.argv[4:]
    try:
        design = gate_sim.prepare(source, work_dir)

        # Clock paths, functional and scan
        functional = {}
        for short, port, controller in CONTROLLERS:
            functional[short] = ClockPath(design, port, "A1")
            if not functional[short].sinks:
                raise SetupError("%s: no registers behind %s" % (port, controller))
        scan = {"both": ClockPath(design, "scan_clk", "B1")}

        # Arrivals at SS, for the choice of leaves, and the leaves' places
        ss_sdf = os.path.join(work_dir, "ss", "layout.sdf")
        if "ss" not in corners or not os.path.exists(ss_sdf):
            raise SetupError("the leaves are chosen by SS arrival, and there is no " + ss_sdf)
        path_cells = {"clk_bb", "clk_dsm", "scan_clk"}
        for paths in (functional, scan):
            for path in paths.values():
                path_cells.update(step[0].name for step in path.steps)
                path_cells.update(sink.name for sink, _ in path.sinks)
        ss_delays = Delays(ss_sdf, path_cells, CORNERS["ss"]["value"])
        all_sinks = [s[0].name for p in functional.values() for s in p.sinks]
        places = placements(def_path, all_sinks)

        probes = []
        lines = []
        for short, port, controller in CONTROLLERS:
            gate = output_gate(design, controller)
            probes.append((short, "output", "output", gate, "Y"))
            timing = arrivals(functional[short], ss_delays, "functional")
            pin_side = "west" if port == "clk_bb" else "east"
            free = [sink for sink in functional[short].sinks if sink[0].name not in functional[short].gated]
            for rule, name in choose_leaves(free, timing, places, pin_side):
                instance = next(s for s, _ in functional[short].sinks if s.name == name)
                probes.append((short, "leaf", rule, instance, "CLK"))
            lines.append("%s: %d registers behind %s" % (port, len(functional[short].sinks), controller))
            if functional[short].gated:
                lines.append("%s: %d of them behind the design's clock gates, not probed"
                             % (port, len(functional[short].gated)))

        # Probe wires and names
        svh = ["// generated by tests/occ/occ_setup.py from " + source,
               "localparam int PROBES = %d;" % len(probes),
               "wire [PROBES-1:0] probe;"]
        for index, (short, kind, rule, instance, pin) in enumerate(probes):
            svh.append("assign probe[%d] = dut.%s.%s;" % (index, netlist.escape(instance.name), pin))
        for short, _, _ in CONTROLLERS:
            index = next(i for i, p in enumerate(probes) if p[0] == short and p[1] == "output")
            svh.append("localparam int %s_OUTPUT = %d;" % (short.upper(), index))
        svh.append("localparam string PROBE_NAME[PROBES] = '{%s};" % ", ".join(
            '"%s_%s"' % (short, rule) for short, _, rule, _, _ in probes))
        svh.append("localparam string PROBE_KIND[PROBES] = '{%s};" % ", ".join(
            '"%s"' % kind for _, kind, _, _, _ in probes))
        svh.append("localparam bit PROBE_DSM[PROBES] = '{%s};" % ", ".join(
            "1'b1" if short == "dsm" else "1'b0" for short, _, _, _, _ in probes))
        with open(os.path.join(work_dir, "occ_probes.svh"), "w") as handle:
            handle.write("\n".join(svh) + "\n")

        # Expected lags and pulse limits, one file per corner
        probed_cells = {step[0].name for path in functional.values() for step in path.steps}
        missing = probed_cells - set(ss_delays.cell_types)
        if missing:
            raise SetupError("%d clock path cells are not in the SS SDF, such as %s" % (
                len(missing), sorted(missing)[0]))
        renamed = sum(1 for name in probed_cells if not ss_delays.cell_types[name].endswith("_R"))
        for corner in ["unit"] + corners:
            folder = os.path.join(work_dir, corner)
            os.makedirs(folder, exist_ok=True)
            settings = CORNERS[corner]
            lags = {}
            if corner != "unit":
                layout_sdf = os.path.join(folder, "layout.sdf")
                count = fold_sdf(layout_sdf, os.path.join(folder, "sim.sdf"))
                lines.append("%s: %d LVT and SLVT cells named as their RVT twins in the SDF" % (corner, count))
                delays = ss_delays if corner == "ss" else Delays(layout_sdf, path_cells, settings["value"])
                for source_kind, paths in (("functional", functional), ("scan", scan)):
                    for key, clock_path in paths.items():
                        timing = arrivals(clock_path, delays, source_kind)
                        for index, (probe_short, _, _, instance, _) in enumerate(probes):
                            if key in (probe_short, "both") and instance.name in timing:
                                rise, fall, inverted = timing[instance.name]
                                if inverted:
                                    raise SetupError("%s: inverted clock at %s" % (corner, instance.name))
                                lags[(source_kind, index)] = (rise, fall)
            write_expectations(os.path.join(folder, "occ_expect.svh"), corner, settings, probes, lags)

        for short, kind, rule, instance, pin in probes:
            where = ""
            if kind == "leaf":
                x, y = places[instance.name]
                where = " at (%.1f, %.1f) um" % (x, y)
            master = ss_delays.cell_types.get(instance.name, instance.cell)
            lines.append("probe %s_%s: %s/%s (%s)%s" % (short, rule, instance.name, pin, master, where))
        lines.append("%d of the %d cells on the functional clock paths are LVT or SLVT" % (renamed, len(probed_cells)))
    except (OSError, netlist.NetlistError, SetupError) as error:
        print("occ_setup: " + str(error), file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


def write_expectations(path, corner, settings, probes, lags):
    """Pulse limits and the SDF's lag of each probe behind its source clock, in ns; -1 is unchecked."""
    lines = ["// generated by tests/occ/occ_setup.py for the %s run" % corner,
             'localparam string CORNER = "%s";' % corner,
             "localparam realtime MIN_HIGH = %s;" % (settings["min_high"] / 1000.0),
             "localparam realtime MIN_LOW = %s;" % (settings["min_low"] / 1000.0)]
    for source_kind, prefix in (("functional", "FUNCTIONAL"), ("scan", "SCAN")):
        for edge, position in (("RISE", 0), ("FALL", 1)):
            values = []
            for index in range(len(probes)):
                lag = lags.get((source_kind, index))
                values.append("-1.0" if lag is None else "%.6f" % (lag[position] / 1000.0))
            lines.append("localparam realtime %s_%s_LAG[PROBES] = '{%s};" % (prefix, edge, ", ".join(values)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
