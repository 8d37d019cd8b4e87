"""Deliberately broken copy of the block's abstract (LEF), to see the abstract comparison fail.

    python3 tests/cases/break_abstract.py FAULT LAYOUT.lef OUTPUT.lef

Faults (scripts/compare_abstract.py must fail on each against the original):
  move-pin        the first signal pin moves 0.864 um along its edge
  drop-supply     the first supply pin (USE POWER or GROUND) goes
  drop-m7         the first M7 obstruction goes
"""

import re
import sys

SHIFT = 0.864

RECT = re.compile(r"^(\s*RECT\s+(?:MASK\s+\d+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def pin_blocks(lines):
    """(name, first line, last line, use) of every PIN."""
    blocks = []
    for index, line in enumerate(lines):
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if not match:
            continue
        name = match.group(1)
        end = next(later for later in range(index + 1, len(lines))
                   if re.match(r"^\s*END\s+%s\s*$" % re.escape(name), lines[later]))
        use = next((re.match(r"^\s*USE\s+(\S+)\s*;", lines[inner]).group(1) for inner in range(index, end)
                    if re.match(r"^\s*USE\s", lines[inner])), "SIGNAL")
        blocks.append((name, index, end, use))
    return blocks


def die_width(lines):
    for line in lines:
        match = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            return float(match.group(1))
    raise SystemExit("no SIZE")


def move_pin(lines):
    width = die_width(lines)
    signals = [block for block in pin_blocks(lines) if block[3] == "SIGNAL"]
    if not signals:
        raise SystemExit("no signal pin")
    name, first, last, _ = signals[0]
    moved = 0
    for index in range(first, last):
        match = RECT.match(lines[index])
        if not match:
            continue
        x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))

        # Along the west and east edges a pin moves north, elsewhere east
        if min(x1, x2) <= 0 or max(x1, x2) >= width:
            y1, y2 = y1 + SHIFT, y2 + SHIFT
        else:
            x1, x2 = x1 + SHIFT, x2 + SHIFT
        lines[index] = "%s%.4f %.4f %.4f %.4f%s" % (match.group(1), x1, y1, x2, y2, match.group(6))
        moved += 1
    if not moved:
        raise SystemExit("pin %s has no RECT" % name)
    print("moved pin %s" % name)
    return lines


def drop_supply(lines):
    supplies = [block for block in pin_blocks(lines) if block[3] in ("POWER", "GROUND")]
    if not supplies:
        raise SystemExit("no supply pin")
    name, first, last, _ = supplies[0]
    print("dropped pin %s" % name)
    return lines[:first] + lines[last + 1:]


def drop_m7(lines):
    in_obstructions = False
    layer = None
    for index, line in enumerate(lines):
        if re.match(r"^\s*OBS\s*$", line):
            in_obstructions = True
        elif in_obstructions and re.match(r"^\s*END\s*$", line):
            in_obstructions = False
        elif in_obstructions and re.match(r"^\s*LAYER\s", line):
            layer = line.split()[1]
        elif in_obstructions and layer == "M7" and RECT.match(line):
            print("dropped M7 obstruction%s" % line.strip()[4:].rstrip(" ;"))
            return lines[:index] + lines[index + 1:]
    raise SystemExit("no M7 obstruction")


FAULTS = {"move-pin": move_pin, "drop-supply": drop_supply, "drop-m7": drop_m7}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print(__doc__, file=sys.stderr)
        return 2
    fault, source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split("\n")
    with open(target, "w") as handle:
        handle.write("\n".join(FAULTS[fault](lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
