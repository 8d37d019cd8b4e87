"""Stream a routed DEF to GDS with the kit's cell layouts, in KLayout."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

SETTINGS = ["platform_dir", "tech_lef", "flavours", "macro_masters", "klayout_tech", "gds_files",
            "gds_allow_empty"]


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"merge_gds: cannot read {path}: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    missing = set(SETTINGS) - set(settings)
    if missing:
        sys.exit(f"merge_gds: settings missing: {sorted(missing)}")
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings)
    lef_dir = os.path.join(settings["platform_dir"], "lef")
    lefs = [settings["tech_lef"]]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in settings["flavours"].split()]
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in settings["macro_masters"].split()]

    # Reader options of the technology
    # The .lyt names its LEF relative to the DEF's folder, so the full list is
    # given here instead, or the vias would be lost. The reader needs every
    # master's size to place flipped cells. Cells come out of the DEF empty
    # and take their shapes from the kit's GDS.
    technology = db.Technology()
    technology.load(settings["klayout_tech"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: the DEF gave {len(tops)} top cells")
    top = tops[0]
    for path in settings["gds_files"].split():
        layout.read(path)

    # Cell layouts that the design does not use
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Macros without a layout stay empty cells
    # The reader draws their LEF pins, and each fakeram M4 signal pin stands
    # 24 nm from an M4 supply pin of the same abstract, which breaks the
    # deck's M4.S.2 (40 nm). Sign-off takes an empty macro for its LEF pins.
    allowed = re.compile(settings["gds_allow_empty"])
    for index in top.called_cells():
        cell = layout.cell(index)
        if allowed.match(cell.name):
            cell.clear_shapes()

    # Every other cell needs shapes of its own
    used = [layout.cell(index) for index in top.called_cells()]
    bare = sorted(cell.name for cell in used
                  if not allowed.match(cell.name) and not any(
                      not cell.shapes(layer).is_empty() for layer in layout.layer_indexes()
                      if layout.get_info(layer).layer != 235))
    if bare:
        sys.exit(f"merge_gds: {len(bare)} cells have no layout: {' '.join(bare[:10])}")

    layout.write(arguments.output)
    print(f"merge_gds: wrote {arguments.output}, top cell {top.name}, {len(used)} cells below it")


if __name__ == "__main__":
    main()
