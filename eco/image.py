"""Picture of the ECO layout: the cells it adds and the nets it touches, over 1.0's routing."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import image as base  # noqa: E402

NEW_COLOUR = "#d0103a"
FLOP_COLOUR = "#1f5fd0"
TABLE_COLOURS = ("#a6d4ae", "#2e6b3a")
FIFO_COLOURS = ("#c6a2dc", "#5b2478")
NEW_MARKER = 2.4
FLOP_MARKER = 3.6
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--release", default="1.1", help="release named in the caption")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    settings = base.read_settings(arguments.settings)
    lefs = base.lef_files(settings)
    outputs, blocks, sites = base.read_lefs(lefs)
    design = base.Design(arguments.def_file)
    layout, boxes, masters, net_key = base.read_layout(arguments.def_file, settings, lefs, design.units)
    _, _, start_masters, _ = base.read_layout(arguments.start, settings, lefs, design.units)

    # New cells and the nets on their pins
    added = sorted(name for name, master in masters.items()
                   if name not in start_masters and not master.startswith(PHYSICAL))
    if not added:
        sys.exit("eco image: the layout adds no cell to its start")
    flops = [name for name in added if masters[name].startswith("SDFH")]
    touched = {net for net, pins in design.nets.items() if any(inst in added for inst, _ in pins)}
    print(f"eco image: {len(added)} new cells, {len(flops)} of them flops, {len(touched)} nets on their pins")

    # Layers from the bottom up
    picture = base.Picture(layout)
    die = picture.top.dbbox_per_layer(layout.find_layer("DIEAREA"))
    for name in base.ROUTING_LAYERS:
        picture.layer(base.ROUTING_COLOUR, index=layout.find_layer(name))
    table_layer = picture.layer(*TABLE_COLOURS, width=2)
    wire_layer = picture.layer(NEW_COLOUR)
    cell_layer = picture.layer(NEW_COLOUR, base.INK)
    flop_layer = picture.layer(FLOP_COLOUR, base.INK, width=2)
    target = db.DBox(die.left - base.MARGIN, die.bottom - base.FOOTER, die.right + base.MARGIN,
                     die.top + base.HEADER)
    labels = base.Labels(picture, [base.INK, NEW_COLOUR, FLOP_COLOUR], target.width() / arguments.width)

    for name, master in masters.items():
        if master in blocks:
            table_layer.insert(boxes[name])
    for name in base.ROUTING_LAYERS:
        for shape in picture.top.shapes(layout.find_layer(name)).each():
            if shape.property(net_key) in touched:
                wire_layer.insert(shape)
    for name in added:
        if name in flops:
            flop_layer.insert(base.square(boxes[name].center(), FLOP_MARKER))
        else:
            cell_layer.insert(base.square(boxes[name].center(), NEW_MARKER))
    # Labels beside the flops, each at the first side where it overlaps no
    # other label and stays inside the die
    taken = []
    for name in sorted(flops, key=lambda n: -boxes[n].center().y):
        register = name.split("$")[0].replace("\\", "")
        centre = boxes[name].center()
        width = len(register) * base.CAPTION_SIZE * 0.82
        height = base.CAPTION_SIZE * 1.4
        gap = FLOP_MARKER / 2 + 1.0
        sides = [("left", db.DBox(centre.x + gap, centre.y - height / 2, centre.x + gap + width, centre.y + height / 2)),
                 ("right", db.DBox(centre.x - gap - width, centre.y - height / 2, centre.x - gap, centre.y + height / 2))]
        for shift in (height, -height, 2 * height, -2 * height):
            sides += [(align, box.moved(0, shift)) for align, box in sides[:2]]
        for align, box in sides:
            if box.left >= die.left and box.right <= die.right and not any(box.overlaps(other) for other in taken):
                break
        taken.append(box)
        x = box.left if align == "left" else box.right
        labels.add(register, db.DPoint(x, box.center().y), FLOP_COLOUR, align, size=base.CAPTION_SIZE)

    labels.add(f"release {arguments.release}: blue squares new flops, red squares new gates, red lines the nets on their pins",
               db.DPoint(die.left, die.bottom - base.FOOTER / 2), align="left", size=base.CAPTION_SIZE,
               paper=False)
    height = picture.save(arguments.output, target, arguments.width)
    print(f"eco image: wrote {arguments.output}, {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
