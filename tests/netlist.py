"""Reader for the flat gate-level netlists of rueda_dtx, shared by the checks."""

import os
import re
import sys

STDCELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms", "asap7", "verilog", "stdcell")

# Macro outputs; every other macro pin is an input
MACRO_OUTPUTS = {"rd_out", "rdata_out"}

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(r"""
    \\\S+                 # escaped identifier, ends at white space
  | [A-Za-z_][\w$]*       # identifier
  | \d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+
  | \d+
  | \[ | \] | \( | \) | \{ | \} | , | ; | : | = | \.
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def base_cell(cell):
    """Cell name with the threshold flavour folded to RVT, as the kit models have it."""
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def cell_outputs():
    """Output pins of every kit cell, read from the kit's own models."""
    outputs = {}
    if not os.path.isdir(STDCELL_DIR):
        raise NetlistError("kit cell models not found in " + STDCELL_DIR)
    for file_name in sorted(os.listdir(STDCELL_DIR)):
        if not file_name.endswith(".v"):
            continue
        module = None
        with open(os.path.join(STDCELL_DIR, file_name)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    module = re.match(r"module\s+(\w+)", line).group(1)
                    outputs.setdefault(module, set())
                elif words[0] == "output" and module:
                    names = line.split("output", 1)[1]
                    names = re.sub(r"\breg\b|\[[^]]*\]|;", " ", names)
                    for name in names.replace(",", " ").split():
                        outputs[module].add(name)
                elif words[0] == "endmodule":
                    module = None
    return outputs


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    """Ports, instances and assigns of one flat module, bit by bit."""

    def __init__(self, path, top=None):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.wires = []
        self._wire_names = set()
        self.instances = []
        self.assigns = []
        self._read(path, top)
        self._outputs = cell_outputs()
        self._index()

    # Reading

    def _read(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        modules = []
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                end = tokens.index("endmodule", position)
                modules.append((tokens[position + 1], position, end))
                position = end
            position += 1
        if not modules:
            raise NetlistError(path + ": no module")
        chosen = [m for m in modules if top is None or m[0] == top]
        if not chosen:
            raise NetlistError(path + ": no module " + str(top))
        if top is None and len(modules) > 1:
            raise NetlistError(path + ": several modules, name the top")
        self.name, start, end = chosen[-1]
        module = tokens[start:end]
        header_end = module.index(";")
        self.port_order = [strip_escape(t) for t in module[2:header_end] if t not in ("(", ")", ",")]
        self._parse_module(module)

    def _parse_module(self, tokens):
        position = tokens.index(";") + 1
        while position < len(tokens):
            word = tokens[position]
            statement_end = tokens.index(";", position)
            statement = tokens[position:statement_end]
            position = statement_end + 1
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self._parse_declaration(statement)
            elif word == "assign":
                self._parse_assign(statement)
            elif word in ("timescale", "endmodule"):
                continue
            else:
                self._parse_instance(statement)

    def _parse_declaration(self, statement):
        kind = statement[0]
        rest = statement[1:]
        low, high = 0, 0
        vector = False
        if rest and rest[0] == "[":
            high = int(rest[1])
            low = int(rest[3])
            rest = rest[5:]
            vector = True
        for name in rest:
            if name == ",":
                continue
            name = strip_escape(name)
            if vector:
                self.widths[name] = (high, low)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            elif name not in self._wire_names:
                self._wire_names.add(name)
                self.wires.append(name)

    def bits_of(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
        return [name]

    def _parse_expression(self, tokens):
        """Bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            if "'" in word:
                size, value = word.split("'")
                radix = value[0].lower()
                digits = value[1:].replace("_", "")
                if radix == "b":
                    text = digits
                elif radix == "h":
                    text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
                else:
                    text = format(int(digits, 10 if radix == "d" else 8), "b")
                width = int(size) if size else len(text)
                text = text.rjust(width, "0")[-width:]
                bits.extend("1'b" + b for b in text)
                position += 1
                continue
            name = strip_escape(word)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                high = int(tokens[position + 2])
                if tokens[position + 3] == ":":
                    low = int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    bits.extend("%s[%d]" % (name, i) for i in range(high, low + step, step))
                    position += 6
                else:
                    bits.append("%s[%d]" % (name, high))
                    position += 4
                continue
            bits.extend(self.bits_of(name))
            position += 1
        return bits

    def _parse_assign(self, statement):
        equal = statement.index("=")
        left = self._parse_expression(statement[1:equal])
        right = self._parse_expression(statement[equal + 1:])
        if len(left) != len(right):
            raise NetlistError("assign of unequal widths: " + " ".join(statement))
        self.assigns.extend(zip(left, right))

    def _parse_instance(self, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            raise NetlistError("parameters on instance of " + cell)
        name = strip_escape(statement[position])
        instance = Instance(cell, name)
        position += 1
        if statement[position] != "(":
            raise NetlistError("unread statement: " + " ".join(statement[:6]))
        position += 1
        while position < len(statement):
            word = statement[position]
            if word == ".":
                pin = strip_escape(statement[position + 1])
                depth = 0
                start = position + 3
                cursor = start
                while True:
                    token = statement[cursor]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    cursor += 1
                instance.pins[pin] = self._parse_expression(statement[start:cursor])
                position = cursor + 1
            elif word in (",", ")"):
                position += 1
            else:
                raise NetlistError("positional connection on " + name)
        self.instances.append(instance)

    # Writing

    def write(self, path, first_line):
        """Write the module back, with first_line as a comment at the top."""
        lines = ["// " + first_line]
        lines.append("module %s(%s);" % (self.name, ", ".join(escape(p) for p in self.port_order)))
        declared = set()
        for name in self.port_order:
            lines.append("  %s %s%s;" % (self.ports[name], self._range(name), escape(name)))
            declared.add(name)
        for name in self.wires:
            if name not in declared:
                lines.append("  wire %s%s;" % (self._range(name), escape(name)))
                declared.add(name)
        for left, right in self.assigns:
            lines.append("  assign %s = %s;" % (self._bit_text(left), self._bit_text(right)))
        for instance in self.instances:
            pins = []
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    pins.append("    .%s(%s)" % (pin, self._bit_text(bits[0])))
                else:
                    pins.append("    .%s({ %s })" % (pin, ", ".join(self._bit_text(b) for b in bits)))
            lines.append("  %s %s (\n%s\n  );" % (instance.cell, escape(instance.name), ",\n".join(pins)))
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def _bit_text(self, bit):
        if bit.startswith("1'b"):
            return bit
        match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
        if match and match.group(1) in self.widths:
            return escape(match.group(1)) + "[" + match.group(2) + "]"
        return escape(bit)

    def _range(self, name):
        if name in self.widths:
            return "[%d:%d] " % self.widths[name]
        return ""

    def add_wire(self, name):
        if name not in self._wire_names:
            self._wire_names.add(name)
            self.wires.append(name)

    # Connectivity

    def is_output(self, instance, pin):
        outputs = self._outputs.get(base_cell(instance.cell))
        if outputs is None:
            return pin in MACRO_OUTPUTS
        return pin in outputs

    def known_cell(self, cell):
        return base_cell(cell) in self._outputs

    def _index(self):
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for left, right in self.assigns:
            self.alias[left] = right
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                output = self.is_output(instance, pin)
                for index, bit in enumerate(bits):
                    reference = (instance, pin, len(bits) - 1 - index)
                    if output:
                        self.driver[bit] = reference
                    else:
                        self.loads.setdefault(bit, []).append(reference)
        for left, right in self.assigns:
            self.loads.setdefault(right, []).append((None, left, 0))

    def resolve(self, bit):
        """Follow assigns back to the bit that is really driven."""
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def find(self, pattern, cell_pattern=None):
        expression = re.compile(pattern)
        cells = re.compile(cell_pattern) if cell_pattern else None
        return [i for i in self.instances
                if expression.search(i.name) and (cells is None or cells.search(i.cell))]


def main():
    if len(sys.argv) != 2:
        print("usage: netlist.py NETLIST", file=sys.stderr)
        return 2
    netlist = Netlist(sys.argv[1])
    print("%s: %d ports, %d instances, %d assigns" % (
        netlist.name, len(netlist.ports), len(netlist.instances), len(netlist.assigns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
