#!/usr/bin/env python3
"""Write the design description of the patched copy, with its files moved into the copy."""

import argparse
import json
import os
import sys


def moved(path, trees, copy):
    if path.split("/", 1)[0] in trees:
        return os.path.join(copy, path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--copy", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--trees", nargs="+", required=True, help="top folders that the copy holds")
    parser.add_argument("--check", help="folder whose layout equals the copy's, to find every file in")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    trees = set(arguments.trees)
    copy = arguments.copy.rstrip("/")
    paths = []

    def move(path):
        paths.append(path)
        return moved(path, trees, copy)

    design["files"] = [move(path) for path in design["files"]]
    design["inc"] = [move(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [move(path) for path in bench[key]]
    design["model"] = move(design["model"])

    # Every moved file must be in the copy, so a patch that deletes or
    # renames one fails here and not in sign-off
    check = arguments.check or copy
    missing = [path for path in paths if path.split("/", 1)[0] in trees
               and not os.path.exists(os.path.join(check, path))]
    if missing:
        sys.exit(f"design_json: not in the copy: {', '.join(missing)}")

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
