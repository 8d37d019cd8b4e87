"""Layout picture of a routed DEF, drawn in KLayout."""

import argparse
import collections
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

SETTINGS = ["platform_dir", "tech_lef", "flavours", "macro_masters", "klayout_tech", "baseband_share"]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Colours
DOMAIN_COLOURS = {"clk_bb": "#1f5fd0", "clk_dsm": "#e0501a"}
ROUTING_COLOUR = "#dcdcdc"
TABLE_COLOURS = ("#a6d4ae", "#2e6b3a")
SPARE_COLOURS = ("#f5c400", "#000000")
RING_SPARE_COLOURS = ("#00b4b4", "#000000")
SPARE_MARKER_SIZE = 3.0
GATE_COLOURS = ("#d0008c", "#d0008c")
GATE_MARKER_SIZE = 4.0
FIFO_COLOURS = ("#c6a2dc", "#5b2478")
INK = "#000000"
PAPER = "#ffffff"

# Sizes in um
TEXT_SIZE = 4.0
CAPTION_SIZE = 3.2
MARKER_SIZE = 1.3
CONTROLLER_MARKER_SIZE = 2.2
MARGIN = 1.5
HEADER = 6.5
FOOTER = 6.0


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"image: cannot read {path}: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    missing = set(SETTINGS) - set(settings)
    if missing:
        sys.exit(f"image: settings missing: {sorted(missing)}")
    return settings


def lef_files(settings):
    lef_dir = os.path.join(settings["platform_dir"], "lef")
    files = [settings["tech_lef"]]
    files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
              for flavour in settings["flavours"].split()]
    files += [os.path.join(lef_dir, f"{macro}.lef") for macro in settings["macro_masters"].split()]
    return files


def read_lefs(files):
    """Output pins of every master, the block masters and the site sizes."""
    outputs = collections.defaultdict(set)
    blocks = set()
    sites = {}
    for path in files:
        master = site = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and site and master is None:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    return outputs, blocks, sites


def def_statements(path, sections):
    """Statements of the named DEF sections, as (section, text) pairs."""
    section = None
    parts = []
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                words = line.split(None, 1)
                if words and words[0] in sections:
                    section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            text = line.strip()
            if text.startswith("- "):
                parts = [text]
            elif parts:
                parts.append(text)
            if text.endswith(";") and parts:
                yield section, " ".join(parts)
                parts = []


PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Design:
    """Nets, groups, regions and rows of a DEF, in DEF units.

    Instance names lose their DEF escapes, as they do in KLayout."""

    def __init__(self, path):
        self.nets = {}
        self.clock_nets = set()
        self.groups = {}
        self.regions = {}
        self.rows = []
        self.units = None
        for section, text in def_statements(path, {"NETS", "GROUPS", "REGIONS"}):
            # Pins come ahead of the first attribute and of any routing
            head, _, attributes = text.partition(" + ")
            name = head.split()[1]
            if section == "NETS":
                self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in PIN_PAIR.findall(head)]
                if re.search(r"\+\s*USE\s+CLOCK\b", text):
                    self.clock_nets.add(name)
            elif section == "GROUPS":
                region = re.search(r"\bREGION\s+(\S+)", attributes)
                members = {member.replace("\\", "") for member in head.split()[2:]}
                self.groups[name] = (members, region.group(1) if region else None)
            else:
                self.regions[name] = [tuple(map(int, point)) for point in POINT.findall(head)]
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(words[3])
                elif line.startswith("ROW "):
                    self.rows.append((words[2], *(int(words[index]) for index in (3, 4, 7, 9, 11, 12))))
                elif line.startswith("COMPONENTS"):
                    break
        if not self.nets or not self.rows or not self.units:
            sys.exit(f"image: {path} has no nets, rows or units")
        self.pin_net = {pin: net for net, pins in self.nets.items() for pin in pins}

    def core(self, sites):
        core = db.DBox()
        scale = 1.0 / self.units
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width, height = sites[site]
            core += db.DBox(x * scale, y * scale, (x + (count_x - 1) * step_x) * scale + width,
                            (y + (count_y - 1) * step_y) * scale + height)
        return core

    def region_box(self, name):
        box = db.DBox()
        for x, y in self.regions[name]:
            box += db.DPoint(x / self.units, y / self.units)
        return box

    def trace_clock(self, port, masters, outputs):
        """Cells that drive clock nets below a port, the sinks and the nets.

        A cell joins the tree when one of its outputs drives a net that the
        DEF marks USE CLOCK. Every other cell on a tree net is a sink."""
        roots = [net for net, pins in self.nets.items() if ("PIN", port) in pins]
        if len(roots) != 1:
            sys.exit(f"image: port {port} is on {len(roots)} nets")
        cells, sinks = set(), set()
        visited = set(roots)
        pending = list(roots)
        while pending:
            for inst, pin in self.nets[pending.pop()]:
                if inst == "PIN" or pin in outputs[masters[inst]]:
                    continue
                driven = [self.pin_net.get((inst, output)) for output in outputs[masters[inst]]]
                driven = [net for net in driven if net in self.clock_nets]
                if not driven:
                    sinks.add(inst)
                    continue
                cells.add(inst)
                for net in driven:
                    if net not in visited:
                        visited.add(net)
                        pending.append(net)
        return cells, sinks, visited


def tint(colour, share=0.35):
    """The colour mixed into white."""
    channels = [int(colour[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{round(255 - share * (255 - channel)):02x}" for channel in channels)


def square(centre, size):
    return db.DBox(centre.x - size / 2, centre.y - size / 2, centre.x + size / 2, centre.y + size / 2)


class Picture:
    """Layers of a layout with their styles, drawn in the order they are made."""

    def __init__(self, layout):
        self.layout = layout
        self.top = layout.top_cells()[0]
        self.styles = []

    def layer(self, fill, frame=None, width=1, hollow=False, index=None):
        if index is None:
            index = self.layout.layer(db.LayerInfo(1000 + len(self.styles), 0))
        self.styles.append((index, fill, frame or fill, width, hollow))
        return self.top.shapes(index)

    def save(self, path, target, width):
        view = lay.LayoutView()
        view.set_config("background-color", PAPER)
        view.set_config("grid-visible", "false")
        cellview = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, line_width, hollow in self.styles:
            info = self.layout.get_info(index)
            properties = lay.LayerProperties()
            properties.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        height = round(width * target.height() / target.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, target, False)
        return height


class Labels:
    """Text on a paper box, over everything else."""

    ALIGN = {"left": db.DText.HAlignLeft, "centre": db.DText.HAlignCenter, "right": db.DText.HAlignRight}

    def __init__(self, picture, colours, pixel):
        self.paper = picture.layer(PAPER)
        self.ink = {colour: picture.layer(colour) for colour in colours}
        # KLayout marks every text origin with a dot, which a paper square
        # hides. The glyphs start clear of the origin.
        self.anchors = picture.layer(PAPER)
        self.pixel = pixel

    def add(self, text, position, colour=INK, align="centre", size=TEXT_SIZE, paper=True):
        # The stroke font is one pixel wide, and a horizontal stroke that
        # falls between two pixel rows is lost. Four copies a pixel apart
        # keep every stroke and make the text bold.
        for offset in (db.DVector(0, 0), db.DVector(self.pixel, 0), db.DVector(0, self.pixel),
                       db.DVector(self.pixel, self.pixel)):
            shape = db.DText(text, db.DTrans(position.to_v() + offset))
            shape.size = size
            shape.font = 2
            shape.halign = self.ALIGN[align]
            shape.valign = db.DText.VAlignCenter
            self.ink[colour].insert(shape)
            self.anchors.insert(square(position + offset, 0.5))
        if paper:
            width = 0.78 * size * len(text)
            left = position.x - {"left": 0, "centre": width / 2, "right": width}[align]
            self.paper.insert(db.DBox(left - 0.6, position.y - 0.75 * size,
                                      left + width + 0.6, position.y + 0.75 * size))


def read_layout(path, settings, lefs, units):
    """The DEF in KLayout, with net names on the routing and instance names."""
    technology = db.Technology()
    technology.load(settings["klayout_tech"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.dbu = 1.0 / units
    layout = db.Layout()
    layout.read(path, options)
    if len(layout.top_cells()) != 1:
        sys.exit(f"image: {path} gave {len(layout.top_cells())} top cells")
    boxes = {}
    masters = {}
    for inst in layout.top_cells()[0].each_inst():
        name = inst.property(config.instance_property_name)
        if name is not None:
            boxes[name] = inst.dbbox()
            masters[name] = inst.cell.name
    return layout, boxes, masters, config.net_property_name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--spares", help="name prefix of spare cells, which are marked")
    parser.add_argument("--gates", help="part of the name of clock gate instances, which are marked")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings)
    lefs = lef_files(settings)
    outputs, blocks, sites = read_lefs(lefs)
    design = Design(arguments.def_file)
    layout, boxes, masters, net_key = read_layout(arguments.def_file, settings, lefs, design.units)
    missing = {inst for pins in design.nets.values() for inst, _ in pins if inst != "PIN"} - set(masters)
    if missing:
        sys.exit(f"image: {len(missing)} net members missing from the layout, such as {min(missing)}")

    # Clock trees
    trees = {}
    for port in DOMAIN_COLOURS:
        cells, sinks, nets = design.trace_clock(port, masters, outputs)
        if not cells:
            sys.exit(f"image: no clock tree cells below {port}")
        trees[port] = (cells, sinks, nets)
        print(f"image: {port}: {len(cells)} tree cells, {len(sinks)} sinks, {len(nets)} nets")
    tree_ports = {net: port for port, (_, _, nets) in trees.items() for net in nets}
    centres = {port: sum(boxes[cell].center().x for cell in cells) / len(cells)
               for port, (cells, _, _) in trees.items()}
    west, east = sorted(trees, key=centres.get)

    # Controllers, the regions whose groups hold tree cells
    controllers = {}
    for members, region in design.groups.values():
        for port, (cells, _, _) in trees.items():
            if region and members & cells:
                controllers[region] = port
    if sorted(controllers.values()) != sorted(trees):
        sys.exit(f"image: controllers found for {sorted(controllers.values())}, expected {sorted(trees)}")
    controller_cells = {member for members, region in design.groups.values() if region in controllers
                        for member in members}

    # Macros
    # Tables are clocked from one domain, FIFOs from both.
    macro_ports = collections.defaultdict(set)
    for port, (_, sinks, _) in trees.items():
        for sink in sinks:
            macro_ports[sink].add(port)
    macros = sorted(name for name, master in masters.items() if master in blocks)
    fifos = [name for name in macros if len(macro_ports[name]) > 1]
    tables = [name for name in macros if name not in fifos]
    print(f"image: {len(macros)} macros, {len(fifos)} clocked from both domains")

    # Domain boundary
    core = design.core(sites)
    boundary = core.left + core.width() * float(settings["baseband_share"])
    print(f"image: core ({core.left:.3f} {core.bottom:.3f}) ({core.right:.3f} {core.top:.3f}) um, "
          f"boundary at x = {boundary:.3f} um")

    # Layers from the bottom up
    picture = Picture(layout)
    outline = layout.find_layer("DIEAREA")
    if outline is None:
        sys.exit("image: the DEF has no die area")
    die = picture.top.dbbox_per_layer(outline)
    for name in ROUTING_LAYERS:
        index = layout.find_layer(name)
        if index is None:
            sys.exit(f"image: no {name} in the layout")
        picture.layer(ROUTING_COLOUR, index=index)
    wire_layers = {port: picture.layer(colour) for port, colour in DOMAIN_COLOURS.items()}
    table_layer = picture.layer(*TABLE_COLOURS, width=2)
    fifo_layer = picture.layer(*FIFO_COLOURS, width=2)
    controller_layers = {port: picture.layer(tint(colour), INK, width=3) for port, colour in DOMAIN_COLOURS.items()}
    cell_layers = {port: picture.layer(colour, INK) for port, colour in DOMAIN_COLOURS.items()}
    spare_layer = picture.layer(*SPARE_COLOURS)
    ring_spare_layer = picture.layer(*RING_SPARE_COLOURS)
    gate_layer = picture.layer(*GATE_COLOURS, width=2, hollow=True)
    boundary_layer = picture.layer(INK)
    target = db.DBox(die.left - MARGIN, die.bottom - FOOTER, die.right + MARGIN, die.top + HEADER)
    labels = Labels(picture, [INK, *DOMAIN_COLOURS.values()], target.width() / arguments.width)

    # Clock wires
    for name in ROUTING_LAYERS:
        for shape in picture.top.shapes(layout.find_layer(name)).each():
            port = tree_ports.get(shape.property(net_key))
            if port:
                wire_layers[port].insert(shape)

    # Macro bands and FIFOs
    bands = collections.defaultdict(db.DBox)
    for name in tables:
        table_layer.insert(boxes[name])
        bands[name.split(".")[0]] += boxes[name]
    for unit, box in bands.items():
        labels.add(f"{unit} table macros", box.center())
    for name in fifos:
        fifo_layer.insert(boxes[name])
        labels.add("FIFO", db.DPoint(boxes[name].right + 1.0, boxes[name].center().y), align="left")

    # Tree cells and controllers
    for port, (cells, _, _) in trees.items():
        for cell in cells:
            size = CONTROLLER_MARKER_SIZE if cell in controller_cells else MARKER_SIZE
            cell_layers[port].insert(square(boxes[cell].center(), size))
    for region, port in controllers.items():
        box = design.region_box(region)
        controller_layers[port].insert(box)
        if box.center().x < core.center().x:
            position, align = db.DPoint(box.right + 1.0, box.bottom - 1.0), "left"
        else:
            position, align = db.DPoint(box.left - 1.0, box.bottom - 1.0), "right"
        labels.add(f"{port} controller", position, DOMAIN_COLOURS[port], align)

    # Spare clusters, one square at the centre of each, cyan where it holds
    # clk_ring flops. A cluster's cells are named PREFIX + number + kind.
    caption = "squares: clock tree cells, coloured lines: their nets, grey: other routing"
    if arguments.spares:
        clusters = collections.defaultdict(list)
        for name in masters:
            match = re.match(re.escape(arguments.spares) + r"(\d+)_(\S+)", name)
            if match:
                clusters[int(match.group(1))].append((match.group(2), boxes[name].center()))
        if not clusters:
            sys.exit(f"image: no cell named {arguments.spares}N_* in the layout")
        for cells in clusters.values():
            centre = db.DPoint(sum(point.x for _, point in cells) / len(cells),
                               sum(point.y for _, point in cells) / len(cells))
            ring = any(kind.endswith("clk_ring") for kind, _ in cells)
            (ring_spare_layer if ring else spare_layer).insert(square(centre, SPARE_MARKER_SIZE))
        caption = "large squares: spare clusters, cyan with clk_ring flops; small squares and lines: clock trees"
        print(f"image: {len(clusters)} spare clusters marked")

    # Clock gates, a ring round each
    if arguments.gates:
        gates = [name for name in masters if arguments.gates in name and masters[name].startswith("ICG")]
        if not gates:
            sys.exit(f"image: no clock gate named *{arguments.gates}* in the layout")
        for name in gates:
            gate_layer.insert(square(boxes[name].center(), GATE_MARKER_SIZE))
        caption = "magenta rings: clock gates; large squares: spare clusters; small squares and lines: trees"
        print(f"image: {len(gates)} clock gates marked")

    # Boundary, dashed from the core's south edge into the header
    dash = 2.0
    end = die.top + HEADER - MARGIN
    y = core.bottom
    while y < end:
        boundary_layer.insert(db.DBox(boundary - 0.25, y, boundary + 0.25, min(y + dash, end)))
        y += 2 * dash
    labels.add(west, db.DPoint(boundary - 1.5, die.top + HEADER / 2), DOMAIN_COLOURS[west], "right")
    labels.add(east, db.DPoint(boundary + 1.5, die.top + HEADER / 2), DOMAIN_COLOURS[east], "left")
    labels.add(caption, db.DPoint(die.left, die.bottom - FOOTER / 2), align="left", size=CAPTION_SIZE, paper=False)

    height = picture.save(arguments.output, target, arguments.width)
    print(f"image: wrote {arguments.output}, {arguments.width} x {height} pixels, "
          f"{os.path.getsize(arguments.output)} bytes")


if __name__ == "__main__":
    main()
