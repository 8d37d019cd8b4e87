#!/usr/bin/env python3
"""Hold the block's abstract LEF to that of the release whose place it takes in the chip.

    python3 scripts/compare_abstract.py LEF REFERENCE_LEF
"""

import collections
import sys

# Coordinates are compared in units of 0.1 nm, well below the kit's grid
SCALE = 10000

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                     "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
HEADER_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_IGNORED = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "DENSITY"}

# Antenna figures follow the routing inside the block, so they are read and not compared
PIN_IGNORED = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
               "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
               "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
               "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        try:
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    for word in line.split("#", 1)[0].split():
                        self.items.append((word, number))
        except (OSError, UnicodeDecodeError) as error:
            raise LefError("cannot read %s: %s" % (path, error))
        self.position = 0

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def next(self):
        if self.position >= len(self.items):
            raise LefError("%s: the file ends inside a statement" % self.path)
        word = self.items[self.position][0]
        self.position += 1
        return word

    def statement(self):
        """Words up to the closing semicolon, which is dropped."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            if word.endswith(";"):
                words.append(word[:-1])
                return words
            words.append(word)

    def expect_end(self, name):
        word = self.next()
        if word != name:
            self.fail("END %s expected, found END %s" % (name, word))

    def fail(self, text):
        line = self.items[max(self.position - 1, 0)][1] if self.items else 0
        raise LefError("%s:%d: %s" % (self.path, line, text))


def number(tokens, word):
    try:
        return round(float(word) * SCALE)
    except ValueError:
        tokens.fail("number expected, found %s" % word)


def shape(tokens, layer, keyword):
    """One RECT, POLYGON or VIA as a comparable tuple."""
    words = tokens.statement()
    mask = ""
    if words[:1] == ["MASK"]:
        mask, words = words[1], words[2:]
    if keyword == "RECT":
        if len(words) != 4:
            tokens.fail("RECT with %d values" % len(words))
        x1, y1, x2, y2 = (number(tokens, word) for word in words)
        return (layer, "RECT", mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if keyword == "POLYGON":
        if len(words) < 6 or len(words) % 2:
            tokens.fail("POLYGON with %d values" % len(words))
        return (layer, "POLYGON", mask) + tuple(number(tokens, word) for word in words)
    if len(words) < 3:
        tokens.fail("VIA with %d values" % len(words))
    return ("", "VIA", mask, number(tokens, words[0]), number(tokens, words[1]), " ".join(words[2:]))


def geometry(tokens, end_words):
    """Shapes up to one of end_words (END of a PORT or an OBS)."""
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = tokens.statement()
            if not words:
                tokens.fail("LAYER without a name")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail("%s before any LAYER" % word)
            shapes.append(shape(tokens, layer, word))
        elif word == "VIA":
            shapes.append(shape(tokens, layer, word))
        elif word in ("WIDTH", "CLASS"):
            tokens.statement()
        else:
            tokens.fail("%s in %s" % (word, end_words))


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect_end(name)
            pin["ports"].sort()
            return pin
        if word == "DIRECTION":
            pin["direction"] = " ".join(tokens.statement())
        elif word == "USE":
            pin["use"] = " ".join(tokens.statement())
        elif word == "PORT":
            pin["ports"].append(tuple(sorted(geometry(tokens, "PORT"))))
        elif word in PIN_IGNORED:
            tokens.statement()
        else:
            tokens.fail("%s in PIN %s" % (word, name))


def read_macro(tokens, name):
    macro = {"name": name, "class": None, "origin": None, "size": None,
             "pins": collections.OrderedDict(), "obstructions": []}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect_end(name)
            return macro
        if word == "CLASS":
            macro["class"] = " ".join(tokens.statement())
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                tokens.fail("ORIGIN with %d values" % len(words))
            macro["origin"] = tuple(number(tokens, value) for value in words)
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE is not 'SIZE width BY height'")
            macro["size"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif word == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                tokens.fail("PIN %s twice" % pin_name)
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            macro["obstructions"].extend(geometry(tokens, "OBS"))
        elif word in MACRO_IGNORED:
            tokens.statement()
        else:
            tokens.fail("%s in MACRO %s" % (word, name))


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while tokens.peek() is not None:
        word = tokens.next()
        if word in HEADER_STATEMENTS:
            tokens.statement()
        elif word in HEADER_BLOCKS:
            while not (tokens.next() == "END" and tokens.peek() == word):
                pass
            tokens.next()
        elif word == "MACRO":
            name = tokens.next()
            macros.append(read_macro(tokens, name))
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.next()
            if tokens.peek() is not None:
                tokens.fail("text after END LIBRARY")
        else:
            tokens.fail("%s at the top level" % word)
    if len(macros) != 1:
        raise LefError("%s: %d macros, expected one" % (path, len(macros)))
    return macros[0]


def microns(value):
    return "%g" % (value / SCALE)


def describe(item):
    layer, kind, mask = item[:3]
    values = item[3:]
    if kind == "VIA":
        text = "VIA %s at (%s %s)" % (values[2], microns(values[0]), microns(values[1]))
    else:
        text = "%s %s %s" % (layer, kind, " ".join(microns(value) for value in values))
    return text + (" mask %s" % mask if mask else "")


def shape_differences(label, new_shapes, reference_shapes):
    new_count = collections.Counter(new_shapes)
    reference_count = collections.Counter(reference_shapes)
    differences = []
    for item in sorted((new_count - reference_count).elements()):
        differences.append("%s: %s only in the abstract" % (label, describe(item)))
    for item in sorted((reference_count - new_count).elements()):
        differences.append("%s: %s only in the reference" % (label, describe(item)))
    return differences


def compare(new, reference):
    differences = []
    for key, label in (("name", "macro name"), ("class", "class"), ("origin", "origin"), ("size", "size")):
        if new[key] != reference[key]:
            if key in ("origin", "size") and new[key] and reference[key]:
                separator = " " if key == "origin" else " BY "
                values = [separator.join(microns(value) for value in macro[key]) for macro in (new, reference)]
            else:
                values = [new[key], reference[key]]
            differences.append("%s %s, the reference has %s" % (label, values[0], values[1]))

    for name in reference["pins"]:
        if name not in new["pins"]:
            differences.append("pin %s (%s) missing" % (name, reference["pins"][name]["use"] or "no USE"))
    for name, pin in new["pins"].items():
        if name not in reference["pins"]:
            differences.append("pin %s (%s) not in the reference" % (name, pin["use"] or "no USE"))
            continue
        other = reference["pins"][name]
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                differences.append("pin %s: %s %s, the reference has %s" % (name, key, pin[key], other[key]))
        if len(pin["ports"]) != len(other["ports"]):
            differences.append("pin %s: %d ports, the reference has %d" % (
                name, len(pin["ports"]), len(other["ports"])))
        if pin["ports"] != other["ports"]:
            new_shapes = [item for port in pin["ports"] for item in port]
            reference_shapes = [item for port in other["ports"] for item in port]
            shapes = shape_differences("pin %s" % name, new_shapes, reference_shapes)
            # The same shapes, split into other ports
            differences.extend(shapes or ["pin %s: the same shapes in other ports" % name])

    # Only M7 is shared with the chip's routing. The other layers' obstructions
    # follow the block's own layout and may differ.
    m7 = [item for item in new["obstructions"] if item[0] == "M7"]
    m7_reference = [item for item in reference["obstructions"] if item[0] == "M7"]
    differences.extend(shape_differences("M7 obstruction", m7, m7_reference))
    return differences, m7_reference


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    path, reference_path = sys.argv[1:]
    try:
        new = read_lef(path)
        reference = read_lef(reference_path)
    except LefError as error:
        print("FAIL reference abstract: %s" % error)
        return 1

    differences, m7_reference = compare(new, reference)
    if not reference["pins"] or not m7_reference:
        differences.append("the reference has %d pins and %d M7 obstructions, too few to compare against" % (
            len(reference["pins"]), len(m7_reference)))
    for text in differences:
        print("reference abstract: %s" % text)
    if differences:
        count = "1 difference" if len(differences) == 1 else "%d differences" % len(differences)
        print("FAIL reference abstract: %s between %s and %s" % (count, path, reference_path))
        return 1
    supplies = sum(1 for pin in reference["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    print("PASS reference abstract: size, %d pins (%d supply) and %d M7 obstructions as in %s" % (
        len(reference["pins"]), supplies, len(m7_reference), reference_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
