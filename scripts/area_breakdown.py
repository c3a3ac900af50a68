#!/usr/bin/env python3
"""Cells and area of a flat netlist by unit and function, and the cells that layout adds to it."""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_count  # noqa: E402

CLASSES = (
    ("storage", "storage"),
    ("hold", "hold mux"),
    ("qn_inverter", "QN inverter"),
    ("clock_gate", "clock gate"),
    ("arithmetic", "arithmetic"),
    ("compare", "compare"),
    ("selection", "selection"),
    ("buffer", "buffer/inverter"),
    ("other", "other gates"),
    ("tie", "tie"),
    ("macro", "macro"),
)

NAME_CLASSES = (
    (re.compile(r"(fakeram|fakeregfile)"), "macro"),
    (re.compile(r"TIE(HI|LO)"), "tie"),
    (re.compile(r"ICG"), "clock_gate"),
    (re.compile(r"(DFF|SDF|DLL|DHL|ASYNC_DFF)"), "storage"),
    (re.compile(r"(FA|HA|MAJ)"), "arithmetic"),
    (re.compile(r"(XOR|XNOR)"), "compare"),
    (re.compile(r"(AO|OA|A2O|O2A)"), "selection"),
    (re.compile(r"(BUF|INV|HB|CKINV)"), "buffer"),
)
INVERTER = re.compile(r"(INV|CKINV)")
REDUCTION = re.compile(r"(AND|NAND|OR|NOR)\d")
TOP_LEVEL = "top level"

# Names that the layout flow gives the cells it adds, first match wins
LAYOUT_GROUPS = (
    (re.compile(r"hold\d"), "hold buffers"),
    (re.compile(r"rebuffer\d"), "rebuffers"),
    (re.compile(r"split\d"), "splits"),
    (re.compile(r"remap\d"), "remapped logic"),
    (re.compile(r"(input|output)\d"), "port buffers"),
    (re.compile(r"(clkbuf|clkinv|clkload|clk_|cts)"), "clock tree"),
    (re.compile(r"(load_slew|wire|max_length|max_cap|fanout)\d"), "design repair buffers"),
    (re.compile(r"(clone|gate_clone)"), "clones"),
    (re.compile(r"TAP"), "tap cells"),
    (re.compile(r"PHY_EDGE"), "endcaps"),
    (re.compile(r"(FILLER|DECAP)"), "fillers"),
)
SPACER_GROUPS = ("tap cells", "endcaps", "fillers")

# Repair names the tie cells it adds after the load they serve (u_tags.x$_DFF_P__11419)
LOAD_NAMED = re.compile(r"(.+)_\d+$")
LOAD_GROUP = "named after their load"


def fail(message):
    print(f"area_breakdown: ERROR {message}", file=sys.stderr)
    sys.exit(1)


# Liberty

class LibertyCell:
    __slots__ = ("area", "pins", "power_pins", "sequential", "clock_gate")

    def __init__(self):
        self.area = None
        self.pins = {}
        self.power_pins = set()
        self.sequential = False
        self.clock_gate = False


LIBERTY_GROUP = re.compile(r"\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{")
# Some kit libraries leave out the semicolon after an attribute
LIBERTY_ATTRIBUTE = re.compile(r"\s*([A-Za-z_]\w*)\s*:\s*\"?([^\";]*?)\"?\s*;?\s*$")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        cell = None
        pin_names = []
        found = 0
        try:
            with opener(path, "rt") as handle:
                for line in handle:
                    if "{" not in line and "}" not in line and ":" not in line:
                        continue
                    group = LIBERTY_GROUP.match(line)
                    if group:
                        kind = group.group(1)
                        names = [name.strip().strip('"') for name in group.group(2).split(",")]
                        stack.append(kind)
                        if kind == "cell" and len(stack) == 2:
                            found += 1
                            if names[0] in cells:
                                cell = None
                            else:
                                cell = cells[names[0]] = LibertyCell()
                        elif cell is not None and len(stack) == 3:
                            if kind in ("pin", "bus", "bundle"):
                                pin_names = names
                            elif kind == "pg_pin":
                                cell.power_pins.update(names)
                            elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                                cell.sequential = True
                    else:
                        attribute = LIBERTY_ATTRIBUTE.match(line)
                        if attribute and cell is not None:
                            key, value = attribute.groups()
                            if len(stack) == 2 and key == "area":
                                cell.area = float(value)
                            elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                                cell.clock_gate = True
                            elif len(stack) == 3 and key == "direction" and pin_names:
                                for name in pin_names:
                                    cell.pins[name] = value.strip()
                        stack.extend("?" * (line.count("{")))
                    for _ in range(line.count("}")):
                        if not stack:
                            fail(f"{path}: unbalanced braces")
                        stack.pop()
                        if len(stack) == 1:
                            cell = None
                        elif len(stack) == 2:
                            pin_names = []
        except (OSError, EOFError, UnicodeDecodeError, ValueError) as error:
            fail(f"{path}: {error}")
        if not found:
            fail(f"{path}: no cells")
    missing = sorted(name for name, cell in cells.items() if cell.area is None)
    if missing:
        fail(f"no area in the Liberty for {len(missing)} cells, such as {missing[0]}")
    return cells


# LEF sizes and the kit's file lists

def read_lef(paths):
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"{path}: {error}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_tech(path, corner):
    settings = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error}")
    for key, braced, plain in re.findall(r"^set\s+tech\((\w+)\)\s+(?:\{([^}]*)\}|(\S+))", text, re.M):
        settings[key] = (braced or plain).split()
    liberty = settings.get(f"libs_{corner}", []) + settings.get("macro_libs", [])
    lef = settings.get("cell_lefs", []) + settings.get("macro_lefs", [])
    if not liberty:
        fail(f"{path}: no tech(libs_{corner})")
    return liberty, lef


# Structural Verilog

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*"
    r"|(\\\S+)"
    r"|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([A-Za-z_][\w$]*)"
    r"|([(){}\[\]:;,.=#])"
    r"|(.)",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
KEYWORDS = {"reg", "logic", "parameter", "localparam", "defparam", "always", "initial", "generate",
            "function", "task", "specify", "primitive", "macromodule", "genvar", "integer"}


class Unparsed(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.instances = []
        self.vectors = {}
        self.ports = {}
        self.parent = {}
        self.read()

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def read(self):
        try:
            self.text = Path(self.path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"{self.path}: {error}")
        if not self.text.strip():
            fail(f"{self.path}: empty file")
        statement = []
        depth = 0
        for match in TOKEN.finditer(self.text):
            escaped, number, name, symbol, bad = match.groups()
            if bad is not None:
                self.stop(match.start(), f"character {bad!r} not understood")
            token = escaped or number or name or symbol
            if token is None:
                continue
            kind = "name" if (escaped or name) else ("number" if number else "symbol")
            if kind == "name" and token == "endmodule" and depth == 0 and not statement:
                self.module = self.module or ""
                continue
            statement.append((kind, token, match.start()))
            if token == "(" and kind == "symbol":
                depth += 1
            elif token == ")" and kind == "symbol":
                depth -= 1
            elif token == ";" and depth == 0:
                self.statement(statement[:-1])
                statement = []
        if statement:
            self.stop(statement[0][2], "statement without ';' at the end of the file")
        if not self.module:
            fail(f"{self.path}: no module")
        if not self.instances:
            fail(f"{self.path}: no instances")
        del self.text

    def stop(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        fail(f"{self.path}:{line}: {message}")

    def statement(self, tokens):
        if not tokens:
            return
        kind, word, position = tokens[0]
        try:
            if word == "module":
                if self.module is not None:
                    raise Unparsed("a second module; a flat netlist is expected")
                self.module = tokens[1][1]
                if any(token[1] in DECLARATIONS for token in tokens):
                    raise Unparsed("port declarations in the module header are not read")
            elif word in DECLARATIONS:
                self.declaration(tokens)
            elif word == "assign":
                self.assignment(tokens)
            elif kind == "name" and word not in KEYWORDS and not word.startswith("\\"):
                self.instance(tokens)
            else:
                raise Unparsed(f"statement '{word}' not understood")
        except (Unparsed, IndexError, ValueError) as error:
            text = " ".join(token[1] for token in tokens[:4])
            reason = str(error) if isinstance(error, Unparsed) else "cut short"
            self.stop(position, f"cannot read '{text} ...': {reason}")

    def declaration(self, tokens):
        direction = tokens[0][1]
        index = 1
        while tokens[index][1] in ("wire", "reg", "signed", "logic"):
            index += 1
        bounds = None
        if tokens[index][1] == "[":
            bounds = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
            if tokens[index + 2][1] != ":" or tokens[index + 4][1] != "]":
                raise Unparsed("range not understood")
            index += 5
        while index < len(tokens):
            kind, name, _ = tokens[index]
            if kind != "name":
                raise Unparsed(f"'{name}' is not a name")
            if bounds:
                self.vectors[name] = bounds
            if direction in ("input", "output", "inout"):
                for bit in self.bits(name):
                    self.ports[bit] = direction
            index += 1
            if index < len(tokens):
                if tokens[index][1] != ",":
                    raise Unparsed("expected ','")
                index += 1

    def assignment(self, tokens):
        index = 1
        while index < len(tokens):
            left, index = self.expression(tokens, index)
            if tokens[index][1] != "=":
                raise Unparsed("expected '='")
            right, index = self.expression(tokens, index + 1)
            if len(left) != len(right):
                raise Unparsed("widths differ")
            for target, source in zip(left, right):
                if target is None:
                    raise Unparsed("assigns to a constant")
                if source is not None:
                    self.parent[self.find(target)] = self.find(source)
            if index < len(tokens):
                if tokens[index][1] != ",":
                    raise Unparsed("expected ','")
                index += 1

    def instance(self, tokens):
        cell = tokens[0][1]
        index = 1
        if tokens[index][1] == "#":
            index = self.skip_group(tokens, index + 1)
        while True:
            kind, name, _ = tokens[index]
            if kind != "name":
                raise Unparsed("no instance name")
            if tokens[index + 1][1] != "(":
                raise Unparsed("instance arrays and gate primitives are not read")
            connections, index = self.connections(tokens, index + 2)
            self.instances.append((name[1:] if name.startswith("\\") else name, cell, connections))
            if index == len(tokens):
                return
            if tokens[index][1] != ",":
                raise Unparsed("expected ',' or ';' after the connections")
            index += 1

    def skip_group(self, tokens, index):
        if tokens[index][1] != "(":
            raise Unparsed("expected '('")
        depth = 0
        while True:
            if tokens[index][1] == "(":
                depth += 1
            elif tokens[index][1] == ")":
                depth -= 1
                if depth == 0:
                    return index + 1
            index += 1

    def connections(self, tokens, index):
        connections = []
        if tokens[index][1] == ")":
            return connections, index + 1
        while True:
            if tokens[index][1] != ".":
                raise Unparsed("connections by position are not read")
            pin = tokens[index + 1][1]
            if tokens[index + 2][1] != "(":
                raise Unparsed(f"expected '(' after .{pin}")
            index += 3
            bits = []
            if tokens[index][1] != ")":
                bits, index = self.expression(tokens, index)
            if tokens[index][1] != ")":
                raise Unparsed(f"expected ')' after .{pin}")
            connections.append((pin, bits))
            index += 1
            if tokens[index][1] == ")":
                return connections, index + 1
            if tokens[index][1] != ",":
                raise Unparsed("expected ',' between connections")
            index += 1

    def expression(self, tokens, index):
        kind, text, _ = tokens[index]
        if text == "{":
            if tokens[index + 1][0] == "number" and tokens[index + 2][1] == "{":
                count = int(tokens[index + 1][1])
                inner, index = self.expression(tokens, index + 2)
                if tokens[index][1] != "}":
                    raise Unparsed("replication not closed")
                return inner * count, index + 1
            bits = []
            index += 1
            while True:
                part, index = self.expression(tokens, index)
                bits.extend(part)
                if tokens[index][1] == "}":
                    return bits, index + 1
                if tokens[index][1] != ",":
                    raise Unparsed("expected ',' in a concatenation")
                index += 1
        if kind == "number":
            width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
            return [None] * width, index + 1
        if kind != "name":
            raise Unparsed(f"'{text}' is not a net")
        if index + 1 == len(tokens) or tokens[index + 1][1] != "[":
            return self.bits(text), index + 1
        high = int(tokens[index + 2][1])
        if tokens[index + 3][1] == "]":
            return [f"{text}[{high}]"], index + 4
        low = int(tokens[index + 4][1])
        if tokens[index + 3][1] != ":" or tokens[index + 5][1] != "]":
            raise Unparsed("select not understood")
        return self.span(text, high, low), index + 6

    def bits(self, name):
        if name in self.vectors:
            return self.span(name, *self.vectors[name])
        return [name]

    @staticmethod
    def span(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# Function classes

def name_class(cell_name, cell):
    if cell is not None and cell.clock_gate:
        return "clock_gate"
    for pattern, group in NAME_CLASSES:
        if pattern.match(cell_name):
            return group
    if cell is not None and cell.sequential:
        return "storage"
    return "other"


def unit_of(instance):
    match = re.match(r"(u_[^./]+)[./]", instance)
    return match.group(1) if match else TOP_LEVEL


def classify(netlist, library):
    instances = netlist.instances
    count = len(instances)
    classes = []
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    drivers = defaultdict(list)
    loads = defaultdict(list)

    # Connections by pin direction
    for bit, direction in netlist.ports.items():
        net = netlist.find(bit)
        if direction in ("input", "inout"):
            drivers[net].append((-1, bit))
        if direction in ("output", "inout"):
            loads[net].append((-1, bit))
    for index, (name, cell_name, connections) in enumerate(instances):
        cell = library[cell_name]
        classes.append(name_class(cell_name, cell))
        for pin, bits in connections:
            direction = cell.pins.get(pin)
            if direction is None:
                if pin in cell.power_pins:
                    continue
                fail(f"{netlist.path}: {name} connects pin {pin}, which {cell_name} does not have")
            for bit in bits:
                if bit is None:
                    continue
                net = netlist.find(bit)
                if direction in ("output", "inout"):
                    drivers[net].append((index, pin))
                    outputs[index].append(net)
                if direction in ("input", "inout"):
                    loads[net].append((index, pin))
                    inputs[index].append(net)

    def driver(net):
        found = drivers.get(net, ())
        return found[0] if len(found) == 1 else (None, None)

    def is_inverter(index):
        return index is not None and index >= 0 and classes[index] == "buffer" \
            and INVERTER.match(instances[index][1]) is not None

    # Inverters on a flop's QN
    for index in range(count):
        if is_inverter(index) and len(inputs[index]) == 1:
            source, pin = driver(inputs[index][0])
            if source is not None and source >= 0 and classes[source] == "storage" and pin == "QN":
                classes[index] = "qn_inverter"

    # Hold muxes: every load is a flop's D, and the cell reads one of those flops back
    toggles = 0
    for index in range(count):
        if classes[index] not in ("selection", "other", "arithmetic", "compare") or not outputs[index]:
            continue
        flops = set()
        for net in outputs[index]:
            sinks = loads.get(net, ())
            if not sinks or any(sink < 0 or classes[sink] != "storage" or pin != "D" for sink, pin in sinks):
                break
            flops.update(sink for sink, _ in sinks)
        else:
            for net in inputs[index]:
                source, _ = driver(net)
                if source is not None and source >= 0 and (classes[source] == "qn_inverter" or is_inverter(source)):
                    source, _ = driver(inputs[source][0]) if inputs[source] else (None, None)
                if source in flops:
                    # Counters and toggles feed their flop back too, but are not enable muxes
                    if classes[index] in ("arithmetic", "compare"):
                        toggles += 1
                    else:
                        classes[index] = "hold"
                    break

    # Equality reductions: AND/OR gates fed only by XOR/XNOR cells or by reductions,
    # looking through buffers and inverters
    def source_through_buffers(net):
        for _ in range(4):
            source, _ = driver(net)
            if source is None or source < 0 or classes[source] != "buffer" or len(inputs[source]) != 1:
                return source
            net = inputs[source][0]
        return None

    candidates = [index for index in range(count)
                  if classes[index] == "other" and REDUCTION.match(instances[index][1]) and inputs[index]]
    reductions = 0
    grown = True
    while grown:
        grown = False
        for index in candidates:
            if classes[index] == "other" and all(
                    (source := source_through_buffers(net)) is not None and source >= 0
                    and classes[source] == "compare" for net in inputs[index]):
                classes[index] = "compare"
                reductions += 1
                grown = True

    return classes, {"toggles": toggles, "reductions": reductions}


# Tables

def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for position, value in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {value}")
    return "\n".join(lines) + "\n"


def area_text(value):
    return f"{value:,.1f}"


def netlist_mode(arguments, library):
    netlist = Netlist(arguments.netlist)
    missing = Counter(cell for _, cell, _ in netlist.instances if cell not in library)
    if missing:
        listing = ", ".join(f"{cell} ({number})" for cell, number in missing.most_common(5))
        fail(f"{arguments.netlist}: {sum(missing.values())} instances of {len(missing)} cells "
             f"not in the Liberty files: {listing}")

    total_area = sum(library[cell].area for _, cell, _ in netlist.instances)
    classes, counts = classify(netlist, library)

    cells = defaultdict(Counter)
    area = defaultdict(lambda: defaultdict(float))
    for (name, cell_name, _), group in zip(netlist.instances, classes):
        unit = unit_of(name)
        cells[unit][group] += 1
        area[unit][group] += library[cell_name].area

    # Table totals against the instances
    table_cells = sum(sum(row.values()) for row in cells.values())
    table_area = sum(sum(row.values()) for row in area.values())
    if table_cells != len(netlist.instances) or abs(table_area - total_area) > 1e-6 * max(total_area, 1):
        fail(f"table sums {table_cells} cells and {table_area:.3f} um2, "
             f"the netlist {len(netlist.instances)} and {total_area:.3f}")

    units = sorted(unit for unit in cells if unit != TOP_LEVEL) + [TOP_LEVEL] * (TOP_LEVEL in cells)
    keys = [key for key, _ in CLASSES]
    titles = [title for _, title in CLASSES]

    def matrix(values, text):
        rows = []
        for unit in units:
            rows.append([unit] + [text(values[unit][key]) for key in keys]
                        + [text(sum(values[unit].values()))])
        rows.append(["total"] + [text(sum(values[unit][key] for unit in units)) for key in keys]
                    + [text(sum(sum(values[unit].values()) for unit in units))])
        return rows

    name = Path(arguments.netlist).name
    print(list_table(f"Area of {name} by unit and function (um2)", ["unit"] + titles + ["total"],
                     matrix(area, area_text)))
    print(list_table(f"Cells of {name} by unit and function", ["unit"] + titles + ["total"],
                     matrix(cells, str)))

    summary = []
    logic_area = total_area - sum(area[unit]["macro"] for unit in units)
    for key, title in CLASSES:
        class_cells = sum(cells[unit][key] for unit in units)
        class_area = sum(area[unit][key] for unit in units)
        share = f"{100 * class_area / logic_area:.1f}" if key != "macro" and logic_area else "-"
        summary.append([title, str(class_cells), area_text(class_area), f"{100 * class_area / total_area:.1f}",
                        share])
    summary.append(["total", str(len(netlist.instances)), area_text(total_area), "100.0", "100.0"])
    print(list_table(f"Function classes of {name}",
                     ["class", "cells", "area (um2)", "% of all", "% without macros"], summary))
    print(f"{counts['reductions']} AND/OR cells are counted as compare, and {counts['toggles']} XOR, "
          f"XNOR and adder cells that feed their own flop back are left in their classes.")

    if arguments.usage:
        check_usage(arguments.usage, arguments.top, cells, area, total_area, len(netlist.instances))

    if arguments.tsv:
        for unit in units:
            cells["total"].update(cells[unit])
            for key in keys:
                area["total"][key] += area[unit][key]
        with open(arguments.tsv, "w") as handle:
            handle.write("unit\tclass\tcells\tarea_um2\n")
            for unit in units + ["total"]:
                for key in keys:
                    handle.write(f"{unit}\t{key}\t{cells[unit][key]}\t{area[unit][key]:.4f}\n")
                handle.write(f"{unit}\ttotal\t{sum(cells[unit].values())}\t{sum(area[unit].values()):.4f}\n")
    return 0


def check_usage(report, top, cells, area, total_area, total_cells):
    """Units of the netlist against the synthesis cell-usage report."""
    modules = cell_count.parse(report)
    if top not in modules or not modules[top]["subs"]:
        fail(f"{report}: no units of {top}")
    expected = {}
    for module, count in modules[top]["subs"].items():
        base = module.split("$")[0]
        unit = "u_" + base[len(top) + 1:] if base.startswith(top + "_") else base
        unit_cells, unit_macros, unit_area = cell_count.totals(modules, module)
        row = expected.setdefault(unit, [0, 0.0])
        row[0] += count * (unit_cells + unit_macros)
        row[1] += count * unit_area
    expected[TOP_LEVEL] = [modules[top]["cells"] + modules[top]["macros"], modules[top]["area"]]
    all_cells, all_macros, all_area = cell_count.totals(modules, top)

    problems = []
    for unit in sorted(set(expected) | set(cells)):
        have = (sum(cells[unit].values()), sum(area[unit].values())) if unit in cells else (0, 0.0)
        want = expected.get(unit, (0, 0.0))
        if have[0] != want[0] or abs(have[1] - want[1]) > 0.1:
            problems.append(f"{unit}: netlist {have[0]} cells {have[1]:.1f} um2, report {want[0]} {want[1]:.1f}")
    if all_cells + all_macros != total_cells or abs(all_area - total_area) > 0.5:
        problems.append(f"total: netlist {total_cells} cells {total_area:.1f} um2, "
                        f"report {all_cells + all_macros} {all_area:.1f}")
    if problems:
        fail(f"the netlist and {report} differ:\n  " + "\n  ".join(problems))
    print(f"Every unit and the total agree with {report} ({all_cells + all_macros} cells, "
          f"{all_area:.1f} um2).")


# Layout

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    components = {}
    declared = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    break
            if declared is None:
                fail(f"{path}: no COMPONENTS section")
            entry = []
            for line in handle:
                if line.startswith("END COMPONENTS"):
                    break
                entry.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                fields = " ".join(entry).split()
                entry = []
                if len(fields) < 3 or fields[0] != "-":
                    fail(f"{path}: component entry not understood: {' '.join(fields[:4])}")
                name = unescape(fields[1])
                if name in components:
                    fail(f"{path}: component {name} twice")
                components[name] = fields[2]
            else:
                fail(f"{path}: COMPONENTS section not closed")
    except OSError as error:
        fail(f"{path}: {error}")
    if not components:
        fail(f"{path}: no components")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS says {declared}, the section lists {len(components)}")
    return components


def load_named(name, synthesized):
    match = LOAD_NAMED.match(name)
    return match is not None and match.group(1) in synthesized


def layout_prefix(name, synthesized):
    if load_named(name, synthesized):
        unit = unit_of(name)
        return ("" if unit == TOP_LEVEL else unit + ".") + "*_N"
    if re.match(r"u_[^./]+[./]", name):
        return unit_of(name) + ".*"
    match = re.match(r"[A-Za-z_]*?[A-Za-z](?=_?\d|_?$)", name)
    return (match.group(0) if match else name[:1]) + "*"


def layout_group(name, synthesized):
    for pattern, group in LAYOUT_GROUPS:
        if pattern.match(name):
            return group
    if load_named(name, synthesized):
        return LOAD_GROUP
    return "other names"


def split_cell(cell):
    match = re.match(r"(.+?)(_ASAP7_75t_\w+)$", cell)
    base, corner = (match.group(1), match.group(2)) if match else (cell, "")
    return re.sub(r"x[0-9p]+[A-Za-z]*$", "", base), base, corner


def change_kind(old, new):
    old_family, old_base, old_threshold = split_cell(old)
    new_family, new_base, new_threshold = split_cell(new)
    if old_base == new_base and old_threshold != new_threshold:
        return "threshold swap"
    if old_family == new_family:
        return "drive size"
    if old_family.startswith("DFF") and new_family.startswith("SDF"):
        return "scan swap"
    return "other cell"


def layout_mode(arguments, library, lef_sizes):
    def area_of(cell):
        if cell in library:
            return library[cell].area
        if cell in lef_sizes:
            return lef_sizes[cell]
        return None

    netlist = Netlist(arguments.synth)
    synthesized = {}
    for name, cell, _ in netlist.instances:
        if name in synthesized:
            fail(f"{arguments.synth}: instance {name} twice")
        synthesized[name] = cell
    stages = [("synthesis", synthesized)] + [(Path(path).stem, read_def(path)) for path in arguments.defs]

    unknown = Counter(cell for _, components in stages for cell in components.values() if area_of(cell) is None)
    if unknown:
        listing = ", ".join(f"{cell} ({number})" for cell, number in unknown.most_common(5))
        fail(f"{len(unknown)} cells are in neither the Liberty nor the LEF files: {listing}")

    # Changes from one stage to the next
    order = [group for _, group in LAYOUT_GROUPS] + [LOAD_GROUP, "other names"]
    added_rows = []
    changed_rows = []
    tsv = []
    for (_, before), (stage, after) in zip(stages, stages[1:]):
        added = defaultdict(lambda: [0, 0.0, 0, 0.0, Counter()])
        for name in after.keys() - before.keys():
            row = added[layout_group(name, synthesized)]
            row[0] += 1
            row[1] += area_of(after[name])
            row[4][layout_prefix(name, synthesized)] += 1
        for name in before.keys() - after.keys():
            if name in synthesized:
                continue
            row = added[layout_group(name, synthesized)]
            row[2] += 1
            row[3] += area_of(before[name])
            row[4][layout_prefix(name, synthesized)] += 1
        for group in sorted(added, key=order.index):
            plus, plus_area, minus, minus_area, prefixes = added[group]
            names = ", ".join(prefix for prefix, _ in prefixes.most_common())
            added_rows.append([stage, group, names, str(plus), area_text(plus_area), str(minus),
                               area_text(minus_area)])
            tsv.append(("added", stage, group, names, plus, plus_area))
            tsv.append(("removed", stage, group, names, minus, minus_area))

        changes = defaultdict(lambda: [0, 0.0, Counter()])
        for name in before.keys() & after.keys():
            if before[name] != after[name]:
                origin = "synthesized" if name in synthesized else "layout"
                row = changes[(origin, change_kind(before[name], after[name]))]
                row[0] += 1
                row[1] += area_of(after[name]) - area_of(before[name])
                row[2][split_cell(before[name])[0]] += 1
        for name in before.keys() - after.keys():
            if name in synthesized:
                row = changes[("synthesized", "removed")]
                row[0] += 1
                row[1] -= area_of(before[name])
                row[2][split_cell(before[name])[0]] += 1
        for origin in ("synthesized", "layout"):
            for kind in ("scan swap", "threshold swap", "drive size", "other cell", "removed"):
                if (origin, kind) in changes:
                    number, delta, families = changes[(origin, kind)]
                    common = ", ".join(f"{family} {count}" for family, count in families.most_common(3))
                    changed_rows.append([stage, origin, kind, str(number), f"{delta:+,.1f}", common])
                    tsv.append((f"{origin} {kind}", stage, "", "", number, delta))

    # The last layout against synthesis
    final_stage, final = stages[-1]
    first_seen = {}
    for stage, components in stages[1:]:
        for name in components:
            first_seen.setdefault(name, stage)
    groups = defaultdict(lambda: [0, 0.0, Counter(), Counter(), Counter()])
    for name in final.keys() - synthesized.keys():
        row = groups[layout_group(name, synthesized)]
        row[0] += 1
        row[1] += area_of(final[name])
        row[2][layout_prefix(name, synthesized)] += 1
        row[3][split_cell(final[name])[1]] += 1
        row[4][first_seen[name]] += 1
    rows = []
    for group in sorted(groups, key=order.index):
        number, value, prefixes, masters, seen = groups[group]
        rows.append([group, ", ".join(f"{prefix} {count}" for prefix, count in prefixes.most_common()),
                     str(number), area_text(value),
                     ", ".join(f"{master} {count}" for master, count in masters.most_common(3)),
                     ", ".join(f"{stage} {count}" for stage, count in seen.items())])
        tsv.append(("in " + final_stage, "", group, "", number, value))
    added_total = sum(row[0] for row in groups.values())
    added_area = sum(row[1] for row in groups.values())
    spacer_area = sum(groups[group][1] for group in SPACER_GROUPS if group in groups)
    rows.append(["total", "", str(added_total), area_text(added_area), "", ""])

    resized = [name for name in final.keys() & synthesized.keys() if final[name] != synthesized[name]]
    removed = synthesized.keys() - final.keys()
    resize_delta = sum(area_of(final[name]) - area_of(synthesized[name]) for name in resized)
    removed_area = sum(area_of(synthesized[name]) for name in removed)

    # Area of each stage
    totals = []
    for stage, components in stages:
        spacers = sum(area_of(cell) for name, cell in components.items()
                      if name not in synthesized and layout_group(name, synthesized) in SPACER_GROUPS)
        stage_area = sum(area_of(cell) for cell in components.values())
        totals.append([stage, str(len(components)), area_text(stage_area), area_text(spacers),
                       area_text(stage_area - spacers)])

    print(list_table(f"Cells in {Path(arguments.defs[-1]).name} that synthesis did not make",
                     ["group", "names", "cells", "area (um2)", "most used cells", "first seen in"], rows))
    print(list_table("Added and removed layout cells by stage",
                     ["stage", "group", "names", "added", "area (um2)", "removed", "area (um2)"], added_rows))
    print(list_table("Cells that a stage resized, swapped or removed",
                     ["stage", "cells of", "change", "cells", "area change (um2)", "most changed"], changed_rows))
    print(list_table("Instances and area by stage",
                     ["stage", "instances", "area (um2)", "taps, endcaps, fillers", "without them"], totals))
    print(f"Against synthesis, {Path(arguments.defs[-1]).name} adds {added_total} cells "
          f"({area_text(added_area)} um2, of which {area_text(spacer_area)} um2 taps, endcaps and fillers), "
          f"resizes or swaps {len(resized)} ({resize_delta:+,.1f} um2) and removes {len(removed)} "
          f"({area_text(removed_area)} um2).")
    from_lef = sorted({cell for _, components in stages for cell in components.values() if cell not in library})
    if from_lef:
        print(f"Areas of {len(from_lef)} cells come from the LEF files, such as {from_lef[0]}.")

    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("record\tstage\tgroup\tnames\tcells\tarea_um2\n")
            for record in tsv:
                handle.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.4f}"
                                       for value in record) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="synthesized flat netlist, for the table by unit and function")
    parser.add_argument("--def", dest="defs", nargs="+", help="layout DEFs in flow order, the last one reported")
    parser.add_argument("--synth", help="synthesized netlist that the DEFs are compared with")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty files (.lib or .lib.gz)")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files, for cells without Liberty")
    parser.add_argument("--tech", help="tech.tcl that names the kit's Liberty and LEF files")
    parser.add_argument("--corner", default="ss", help="Liberty set of --tech (default ss)")
    parser.add_argument("--usage", help="cell_usage.rpt of synthesis to check the units against")
    parser.add_argument("--top", default="nqe", help="top module in the cell-usage report")
    parser.add_argument("--tsv", help="write the table as TSV")
    arguments = parser.parse_args()

    if bool(arguments.netlist) == bool(arguments.defs):
        parser.error("give either --netlist or --def")
    if arguments.defs and not arguments.synth:
        parser.error("--def needs --synth")
    liberty, lef = list(arguments.liberty), list(arguments.lef)
    if arguments.tech:
        tech_liberty, tech_lef = read_tech(arguments.tech, arguments.corner)
        liberty += tech_liberty
        lef += tech_lef if arguments.defs else []
    if arguments.netlist and not liberty:
        parser.error("--netlist needs --liberty or --tech")
    if arguments.defs and not (liberty or lef):
        parser.error("--def needs --liberty, --lef or --tech")

    library = read_liberty(liberty) if liberty else {}
    if arguments.netlist:
        return netlist_mode(arguments, library)
    return layout_mode(arguments, library, read_lef(lef))


if __name__ == "__main__":
    sys.exit(main())
