#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import re
import statistics
import subprocess
import sys
from collections import Counter
from pathlib import Path

TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"
TOLERANCE_PS = 5.0
REPORT_STEP_PS = 0.1                  # resolution of the sign-off path reports
CLOCK_PORTS = {"clk", "cfg_clk"}
SCAN_PORT = re.compile(r"scan_")
# Clock of each port, first match wins, as constraints/common.tcl times them.
PORT_CLOCKS = [
    (re.compile(r"scan_(in|out)\[7\]"), "cfg_clk"),
    (re.compile(r"(req|res|rdr|rsp|scan)_.*|rst_n"), "clk"),
    (re.compile(r"reg_.*|cfg_rst_n"), "cfg_clk"),
]
SHOWN_PORTS = ["req_valid", "res_valid", "rdr_valid", "reg_req", "rsp_valid", "reg_ack"]
FIGURE_COLUMNS = ["pin", "clock", "kind", "edge", "clock_slew", "pin_slew", "drive", "load", "data", "latency",
                  "check", "figure", "macro", "endpoint"]
NUMBER_COLUMNS = FIGURE_COLUMNS[4:12]


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, item, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            self.failures += 1
        return ok


def clock_of(pin):
    for pattern, clock in PORT_CLOCKS:
        if pattern.fullmatch(pin):
            return clock
    return None


def bit_split(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def bus_ranges(names):
    bits = {}
    for name in names:
        base, bit = bit_split(name)
        bits.setdefault(base, []).append(bit)
    parts = []
    for base, found in sorted(bits.items()):
        numbered = sorted(bit for bit in found if bit is not None)
        if None in found:
            parts.append(base)
        if numbered and numbered == list(range(numbered[0], numbered[-1] + 1)):
            parts.append(f"{base}[{numbered[-1]}:{numbered[0]}]" if len(numbered) > 1 else f"{base}[{numbered[0]}]")
        elif numbered:
            parts.extend(f"{base}[{bit}]" for bit in numbered)
    return ", ".join(parts) or "none"


def short(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# SETTINGS
def read_settings(path, names):
    script = f"source {{{path}}}\n" + "".join(f"puts \"{name}\\t[set {name}]\"\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"{path} could not be read: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


# DEF
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not units or not die:
        raise ValueError(f"{path} has no UNITS or no rectangular DIEAREA")
    design = {"units": int(units.group(1)), "die": tuple(int(value) for value in die.groups()),
              "pins": {}, "masters": Counter()}

    def section(name):
        found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not found:
            raise ValueError(f"{path} has no {name} section")
        return int(found.group(1)), [part.split() for part in found.group(2).split(";") if part.strip()]

    count, statements = section("COMPONENTS")
    for words in statements:
        if words[0] == "-":
            design["masters"][words[2]] += 1
    if sum(design["masters"].values()) != count:
        raise ValueError(f"{path} lists {sum(design['masters'].values())} components, not the {count} it declares")

    count, statements = section("PINS")
    for words in statements:
        if words[0] != "-":
            continue
        design["pins"][words[1]] = read_def_pin(words)
    if len(design["pins"]) != count:
        raise ValueError(f"{path} lists {len(design['pins'])} pins, not the {count} it declares")

    # Nets that reach an instance, from the connections ahead of each net's wiring.
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not nets:
        raise ValueError(f"{path} has no NETS section")
    loaded = set()
    for net in re.finditer(r"^\s*-\s+(\S+)((?:\s*\([^()]*\))*)", nets.group(1), re.M):
        if any(term.split()[0] != "PIN" for term in re.findall(r"\(([^()]*)\)", net.group(2))):
            loaded.add(net.group(1))
    for pin in design["pins"].values():
        pin["loaded"] = pin.get("net") in loaded
    return design


def read_def_pin(words):
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": set()}
    ports = [{"shapes": [], "at": (0, 0), "orient": "N"}]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word in ("DIRECTION", "USE", "NET"):
            pin[word.lower()] = words[index + 1]
            index += 2
        elif word == "PORT":
            if ports[-1]["shapes"]:
                ports.append({"shapes": [], "at": (0, 0), "orient": "N"})
            index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2      # MASK, SPACING or DESIGNRULEWIDTH with its value
            corners = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
            ports[-1]["shapes"].append((layer, corners))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            ports[-1]["at"] = (int(words[index + 2]), int(words[index + 3]))
            ports[-1]["orient"] = words[index + 5]
            index += 6
        elif word in ("POLYGON", "VIA"):
            raise ValueError(f"pin {words[1]} has a {word}, which this check cannot compare")
        else:
            index += 1
    for port in ports:
        for layer, corners in port["shapes"]:
            pin["shapes"].add((layer, placed(corners, port["at"], port["orient"])))
    return pin


def placed(corners, at, orient):
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}
    if orient not in turns:
        raise ValueError(f"unknown orientation {orient}")
    points = [turns[orient](corners[0], corners[1]), turns[orient](corners[2], corners[3])]
    xs = [x + at[0] for x, _ in points]
    ys = [y + at[1] for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


# LEF
def read_lef(path, top, units):
    words = []
    for line in Path(path).read_text().splitlines():
        words += line.split("#", 1)[0].replace(";", " ; ").split()
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    found = False
    index = 0

    def dbu(value):
        return round(float(value) * units)

    while index < len(words):
        if words[index] == "MACRO" and words[index + 1] == top:
            found = True
            index += 2
            break
        index += 1
    if not found:
        raise ValueError(f"{path} has no MACRO {top}")
    pin = None
    layer = None
    while index < len(words):
        word = words[index]
        if word == "END" and words[index + 1] == top:
            break
        if word == "SIZE":
            macro["size"] = (dbu(words[index + 1]), dbu(words[index + 3]))
            index += 4
        elif word == "ORIGIN":
            macro["origin"] = (dbu(words[index + 1]), dbu(words[index + 2]))
            index += 3
        elif word == "PIN" and pin is None:
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][words[index + 1]] = pin
            index += 2
        elif pin is not None and word in ("DIRECTION", "USE"):
            pin[word.lower()] = words[index + 1]
            index += 2
        elif pin is not None and word == "LAYER":
            layer = words[index + 1]
            index += 2
        elif pin is not None and word == "RECT":
            index += 1
            if words[index] == "MASK":
                index += 2
            corners = [dbu(value) for value in words[index:index + 4]]
            pin["shapes"].add((layer, (min(corners[0], corners[2]), min(corners[1], corners[3]),
                                       max(corners[0], corners[2]), max(corners[1], corners[3]))))
            index += 4
        elif pin is not None and word in ("POLYGON", "VIA"):
            raise ValueError(f"{path}: a pin has a {word}, which this check cannot compare")
        elif pin is not None and word == "END" and words[index + 1] in macro["pins"] and \
                macro["pins"][words[index + 1]] is pin:
            pin = None
            index += 2
        else:
            index += 1
    if macro["size"] is None:
        raise ValueError(f"{path}: MACRO {top} has no SIZE")
    return macro


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else None


def check_lef(checker, design, lef_path, core_path, pin_edge, top):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    macro = read_lef(lef_path, top, units)
    die_size = (x1 - x0, y1 - y0)
    checker.check("lef size", macro["size"] == die_size and macro["origin"] == (0, 0),
                  f"{macro['size'][0] / units:g} x {macro['size'][1] / units:g} um, die "
                  f"{die_size[0] / units:g} x {die_size[1] / units:g} um")

    # The abstract counts from the die's lower left corner.
    def shifted(shapes):
        return {(layer, (a - x0, b - y0, c - x0, d - y0)) for layer, (a, b, c, d) in shapes}

    supplies = {name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in design["pins"].items() if name not in supplies}
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = set(signals) - set(lef_signals)
    extra = set(lef_signals) - set(signals)
    differ = [name for name in set(signals) & set(lef_signals)
              if signals[name]["direction"] != lef_signals[name]["direction"]
              or shifted(signals[name]["shapes"]) != lef_signals[name]["shapes"]]
    checker.check("lef signal pins", not missing and not extra and not differ and signals,
                  f"{len(lef_signals)} pins, {len(signals)} in the DEF"
                  + (f", missing {short(missing)}" if missing else "")
                  + (f", not in the DEF {short(extra)}" if extra else "")
                  + (f", direction, layer or shape differ on {short(differ)}" if differ else
                     ", each with the DEF's direction, layer and shape"))

    def edge_pins(test):
        return [name for name, pin in lef_signals.items()
                if pin["shapes"] and all(test(box) for _, box in pin["shapes"])]

    # Core-side pins run north to south on a west edge and west to east on a north edge.
    listed = [line.strip() for line in Path(core_path).read_text().splitlines() if line.strip()]
    if pin_edge == "west":
        on_edge = edge_pins(lambda box: box[0] == 0)
        ordered = sorted(on_edge, key=lambda name: -max(box[3] for _, box in lef_signals[name]["shapes"]))
        direction = "north to south"
    else:
        on_edge = edge_pins(lambda box: box[3] == die_size[1])
        ordered = sorted(on_edge, key=lambda name: min(box[0] for _, box in lef_signals[name]["shapes"]))
        direction = "west to east"
    first_wrong = next((index for index, (seen, wanted) in enumerate(zip(ordered, listed)) if seen != wanted), None)
    checker.check(f"lef {pin_edge} edge", ordered == listed,
                  f"{len(on_edge)} pins {direction} as the {len(listed)} of {core_path}"
                  if ordered == listed else
                  f"{len(on_edge)} pins on the edge, {len(listed)} listed"
                  + (f", position {first_wrong + 1} holds {ordered[first_wrong]} where the list has "
                     f"{listed[first_wrong]}" if first_wrong is not None else ""))

    on_south = set(edge_pins(lambda box: box[1] == 0))
    others = set(lef_signals) - set(listed)
    astray = others - on_south
    checker.check("lef south edge", not astray and others,
                  f"{len(others)} other pins, all on the south edge" if not astray else
                  f"{len(astray)} of {len(others)} other pins are not on the south edge: {short(astray)}")

    layers = Counter(layer for pin in lef_signals.values() for layer, _ in pin["shapes"])
    high = [layer for layer in layers if (layer_number(layer) or 99) > TOP_SIGNAL_LAYER]
    checker.check("lef signal layers", not high and layers,
                  ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items()))
                  + (f", above M{TOP_SIGNAL_LAYER}: {high}" if high else f", none above M{TOP_SIGNAL_LAYER}"))

    for name in ("VDD", "VSS"):
        lef_pin = macro["pins"].get(name)
        def_pin = design["pins"].get(name)
        if lef_pin is None or def_pin is None:
            checker.check(f"lef supply {name}", False, "missing in the LEF" if lef_pin is None else "missing in the DEF")
            continue
        pin_layers = {layer for layer, _ in lef_pin["shapes"]}
        same = lef_pin["shapes"] == shifted(def_pin["shapes"])
        checker.check(f"lef supply {name}", pin_layers == {SUPPLY_LAYER} and same,
                      f"{len(lef_pin['shapes'])} shapes on {', '.join(sorted(pin_layers)) or 'no layer'}, "
                      + ("as in the DEF" if same else "not the DEF's shapes"))


# NETLISTS
VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S", re.S)
VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}


def read_netlist(path, top):
    tokens = [token for token in VERILOG_TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = tokens[index + 1].lstrip("\\")
        ports = {}
        masters = Counter()
        index += 2
        statement = []
        while index < len(tokens) and tokens[index] != "endmodule":
            if tokens[index] != ";":
                statement.append(tokens[index])
            else:
                read_statement(statement, ports, masters)
                statement = []
            index += 1
        modules[name] = {"ports": ports, "masters": masters}
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    return modules[top]


def read_statement(words, ports, masters):
    if not words or words[0] == "(":
        return
    if words[0] in ("input", "output", "inout"):
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[words[0]]
        rest = words[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in (word.lstrip("\\") for word in rest if word != ","):
            if width is None:
                ports[name] = direction
            else:
                for bit in range(min(width), max(width) + 1):
                    ports[f"{name}[{bit}]"] = direction
    elif words[0] not in VERILOG_KEYWORDS:
        masters[words[0].lstrip("\\")] += 1


def check_netlists(checker, design, netlists, settings_path, top):
    settings = read_settings(settings_path, ["tap_master", "fill_cells"])
    physical = settings["tap_master"].split() + settings["fill_cells"].split()
    left_out = Counter({master: count for master, count in design["masters"].items()
                        if any(fnmatch.fnmatchcase(master, pattern) for pattern in physical)})
    expected = design["masters"] - left_out
    for label, path, with_supplies in netlists:
        netlist = read_netlist(path, top)
        ports = {name: pin["direction"] for name, pin in design["pins"].items()
                 if with_supplies or pin["use"] not in ("POWER", "GROUND")}
        missing = set(ports) - set(netlist["ports"])
        extra = set(netlist["ports"]) - set(ports)
        turned = [name for name in set(ports) & set(netlist["ports"]) if ports[name] != netlist["ports"][name]]
        checker.check(f"{label} ports", not missing and not extra and not turned,
                      f"{len(netlist['ports'])} port bits, {len(ports)} in the DEF"
                      + (f", missing {short(missing)}" if missing else "")
                      + (f", not in the DEF {short(extra)}" if extra else "")
                      + (f", direction differs on {short(turned)}" if turned else ", directions as in the DEF"))
        differ = sorted(master for master in set(expected) | set(netlist["masters"])
                        if expected[master] != netlist["masters"][master])
        checker.check(f"{label} instances", not differ,
                      f"{sum(netlist['masters'].values())} instances, the DEF has {sum(expected.values())} less "
                      f"{sum(left_out.values())} taps and fill"
                      + (f", counts differ for {short(differ)}" if differ else ", equal for each of "
                         f"{len(expected)} cell types"))


# LIBERTY
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith(("/*", "\\"))]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: a '}}' closes nothing")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            value = " ".join(tokens[index + 2:end]).strip('"')
            stack[-1].attributes.setdefault(name, []).append(value)
            index = end
        elif following == "(":
            end = tokens.index(")", index + 2)
            args = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                index = end + 1
        else:
            raise ValueError(f"{path}: cannot read '{name} {following}'")
    if len(stack) != 1:
        raise ValueError(f"{path} ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Tables:
    def __init__(self, library):
        self.templates = {group.args[0]: group for group in library.children("lu_table_template")}
        time_unit = library.first("time_unit", "")
        load_unit = library.attributes.get("capacitive_load_unit", [[None, None]])[0]
        self.time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit)
        self.load_scale = {"ff": 1.0, "pf": 1000.0}.get(str(load_unit[1]).lower()) if len(load_unit) == 2 else None
        if self.time_scale is None or self.load_scale is None:
            raise ValueError(f"units {time_unit} and {load_unit} are not read by this check")
        self.load_scale *= float(load_unit[0])

    def lookup(self, table, inputs):
        template = self.templates.get(table.args[0]) if table.args and table.args[0] != "scalar" else None
        axes = []
        for number in (1, 2, 3):
            variable = template.first(f"variable_{number}") if template else None
            if variable is None:
                break
            index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            if not index:
                raise ValueError(f"table {table.args[0]} has no index_{number}")
            if variable not in inputs:
                raise ValueError(f"no figure for the table's {variable}")
            scale = self.load_scale if "capacitance" in variable else self.time_scale
            axes.append(([value * scale for value in numbers(index[0][0])], inputs[variable]))
        rows = [numbers(row) for row in table.attributes["values"][0]]
        values = rows if len(axes) == 2 else [value for row in rows for value in row]
        return interpolate(values, axes) * self.time_scale


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = 0
    while low < len(axis) - 2 and value > axis[low + 1]:
        low += 1
    return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


def interpolate(values, axes):
    if not axes:
        return values[0]
    if len(axes) == 1:
        low, high, share = bracket(*axes[0])
        return values[low] + share * (values[high] - values[low])
    if len(axes) == 2:
        row_low, row_high, row_share = bracket(*axes[0])
        column_low, column_high, column_share = bracket(*axes[1])
        low = values[row_low][column_low] + column_share * (values[row_low][column_high] - values[row_low][column_low])
        high = values[row_high][column_low] + column_share * (values[row_high][column_high] - values[row_high][column_low])
        return low + row_share * (high - low)
    raise ValueError("tables of three variables are not read by this check")


def liberty_pins(cell):
    pins = {}
    buses = {}
    for group in cell.children("pin"):
        pins[group.args[0]] = group
    for bus in cell.children("bus"):
        buses[bus.args[0]] = bus
        for group in bus.children("pin"):
            name = group.args[0]
            pins[name if "[" in name else f"{bus.args[0]}[{name}]"] = group
    return pins, buses


def arcs(pin, timing_type, related=None, early=None):
    found = []
    for group in pin.children("timing"):
        if group.first("timing_type", "combinational") != timing_type:
            continue
        if related is not None and group.first("related_pin") != related:
            continue
        if early is not None and ("sdf_cond" in group.attributes) != early:
            continue
        found.append(group)
    return found


def check_liberty(checker, corner, path, design, figures_path, kit_dir, top, signoff, arcs_path, def_path):
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.args[0] == top]
    if not checker.check(f"{corner} liberty cell", len(cells) == 1, f"{len(cells)} cells named {top} in {path}"):
        return
    cell = cells[0]

    kit_files = sorted(Path(kit_dir).glob(f"*_{corner.upper()}_*.lib*"))
    kit_values = set()
    for kit_file in kit_files:
        opener = gzip.open if kit_file.suffix == ".gz" else open
        with opener(kit_file, "rt") as handle:
            head = handle.read(20000)
        kit_values.add(tuple(float(re.search(rf"{name}\s*:\s*([-.\d]+)", head).group(1))
                             for name in ("nom_voltage", "nom_temperature")))
    model_values = (float(library.first("nom_voltage", "nan")), float(library.first("nom_temperature", "nan")))
    checker.check(f"{corner} liberty conditions", kit_values == {model_values},
                  f"{model_values[0]:g} V and {model_values[1]:g} C, the kit's {corner.upper()} Liberty "
                  + (f"has the same ({len(kit_files)} files)" if kit_values == {model_values} else f"has {sorted(kit_values)}"))

    pins, buses = liberty_pins(cell)
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = set(signals) - set(pins)
    extra = set(pins) - set(signals)
    turned = [name for name in set(signals) & set(pins)
              if pins[name].first("direction", "").upper() != signals[name]["direction"]]
    def_buses = {}
    for name in signals:
        base, bit = bit_split(name)
        if bit is not None:
            def_buses.setdefault(base, set()).add(bit)
    types = {group.args[0]: group for group in library.children("type")}
    wrong_buses = []
    for base, bits in def_buses.items():
        bus = buses.get(base)
        bus_type = types.get(bus.first("bus_type")) if bus else None
        if bus_type is None:
            wrong_buses.append(base)
            continue
        first, last = int(bus_type.first("bit_from", -1)), int(bus_type.first("bit_to", -1))
        width = int(bus_type.first("bit_width", -1))
        if set(range(min(first, last), max(first, last) + 1)) != bits or width != len(bits):
            wrong_buses.append(base)
    wrong_buses += [base for base in buses if base not in def_buses]
    supplies = {group.args[0] for group in cell.children("pg_pin")}
    ok = not missing and not extra and not turned and not wrong_buses and supplies == {"VDD", "VSS"}
    checker.check(f"{corner} liberty pins", ok,
                  f"{len(pins)} pins, {len(signals)} in the DEF, {len(buses)} buses, supplies {sorted(supplies)}"
                  + (f", missing {short(missing)}" if missing else "")
                  + (f", not in the DEF {short(extra)}" if extra else "")
                  + (f", direction differs on {short(turned)}" if turned else "")
                  + (f", width differs on {short(wrong_buses)}" if wrong_buses else "")
                  + (", directions and bus widths as in the DEF" if ok else ""))

    required = []
    lacking = []
    clocks = {name for name, pin in pins.items() if pin.first("clock") == "true"}
    unclocked = [name for name in pins if name not in CLOCK_PORTS and clock_of(name) is None]
    inputs = outputs = 0
    unloaded = sorted(name for name, pin in signals.items() if pin["direction"] == "INPUT" and not pin["loaded"])
    for name, pin in sorted(pins.items()):
        if name in CLOCK_PORTS or clock_of(name) is None or name in unloaded:
            continue
        clock = clock_of(name)
        direction = pin.first("direction")
        if direction == "input" and not SCAN_PORT.match(name):
            inputs += 1
            wanted = [("setup", "setup_rising", None), ("hold", "hold_rising", None)]
            tables = ("rise_constraint", "fall_constraint")
        elif direction == "output":
            outputs += 1
            wanted = [("output_max", "rising_edge", False), ("output_min", "rising_edge", True)]
            tables = ("cell_rise", "cell_fall")
        else:
            continue
        for kind, timing_type, early in wanted:
            found = arcs(pin, timing_type, clock, early)
            if len(found) != 1 or not all(found[0].children(table) for table in tables):
                lacking.append(f"{name} {kind}")
            for edge in ("rise", "fall"):
                required.append((name, clock, kind, edge))
    ok = not lacking and not unclocked and clocks == CLOCK_PORTS
    checker.check(f"{corner} liberty arcs", ok,
                  f"{inputs} inputs with setup and hold to their clock, {outputs} outputs with early and late "
                  f"clock-to-output arcs, clock pins {sorted(clocks)}"
                  + (f", lacking {short(lacking)}" if lacking else "")
                  + (f", no clock known for {short(unclocked)}" if unclocked else ""))
    timed = [name for name in unloaded if name in pins and pins[name].children("timing")]
    checker.check(f"{corner} liberty unloaded inputs", not timed,
                  f"{len(unloaded)} inputs reach no instance in the DEF ({bus_ranges(unloaded)}) "
                  + (f"yet have arcs: {short(timed)}" if timed else "and have no arcs"))

    check_figures(checker, corner, figures_path, pins, Tables(library), required)
    if signoff:
        check_signoff(checker, corner, signoff, pins, Tables(library), required, figures_path, arcs_path, def_path)


# FIGURES
def read_figures(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != len(FIGURE_COLUMNS):
            raise ValueError(f"{path}:{number} has {len(words)} columns, not {len(FIGURE_COLUMNS)}")
        row = dict(zip(FIGURE_COLUMNS, words))
        for column in NUMBER_COLUMNS:
            row[column] = None if row[column] == "-" else float(row[column])
        rows.append(row)
    if not rows:
        raise ValueError(f"{path} holds no figures")
    return rows


def model_value(row, pins, tables):
    pin = pins.get(row["pin"])
    if pin is None:
        raise ValueError("no such pin in the model")
    kind = row["kind"]
    if kind in ("setup", "hold"):
        found = arcs(pin, f"{kind}_rising", row["clock"])
        table_kind = f"{row['edge']}_constraint"
        inputs = {"related_pin_transition": row["clock_slew"], "constrained_pin_transition": row["pin_slew"]}
    elif kind in ("output_max", "output_min"):
        found = arcs(pin, "rising_edge", row["clock"], kind == "output_min")
        table_kind = f"cell_{row['edge']}"
        inputs = {"input_net_transition": row["clock_slew"], "total_output_net_capacitance": row["load"]}
    elif kind in ("insertion_min", "insertion_max"):
        found = arcs(pin, f"{kind.split('_')[1]}_clock_tree_path")
        table_kind = f"cell_{row['edge']}"
        inputs = {"input_net_transition": row["clock_slew"]}
    elif kind == "min_period":
        found = arcs(pin, "minimum_period", row["clock"])
        table_kind = "rise_constraint"
        inputs = {}
    else:
        raise ValueError(f"unknown kind {kind}")
    if len(found) != 1:
        raise ValueError(f"{len(found)} arcs of this kind in the model")
    table = found[0].children(table_kind)
    if len(table) != 1:
        raise ValueError(f"the arc has no {table_kind}")
    return tables.lookup(table[0], {name: value for name, value in inputs.items() if value is not None})


# Each table is read as the timer reads it, by linear interpolation at the slew and load of the block's
# own figure, rather than at its nearest point, which lies over 1 fF from the outputs' 4.2 fF. 5 ps is
# less than the 5% that a derate taken or left out makes on a clock-to-output delay over 100 ps.
def check_figures(checker, corner, path, pins, tables, required):
    try:
        rows = read_figures(path)
    except (OSError, ValueError) as error:
        checker.check(f"{corner} figures", False, str(error))
        return
    compared = {}
    unread = []
    through_macro = {(row["pin"], row["kind"]) for row in rows if row["macro"] == "yes"}
    for row in rows:
        key = (row["pin"], row["clock"], row["kind"], row["edge"])
        try:
            compared[key] = (model_value(row, pins, tables), row["figure"])
        except (KeyError, IndexError, TypeError, ValueError) as error:
            unread.append(f"{' '.join(key)}: {error}")
    apart = {key: values for key, values in compared.items() if abs(values[0] - values[1]) > TOLERANCE_PS}
    unmatched = [" ".join(key) for key in required if key not in compared]
    for line in unread[:20]:
        checker.check(f"{corner} figure", False, line)
    for key, (value, figure) in sorted(apart.items())[:20]:
        checker.check(f"{corner} figure", False, f"{' '.join(key)}: model {value:.2f} ps, block {figure:.2f} ps")
    worst = max(compared.items(), key=lambda item: abs(item[1][0] - item[1][1]), default=None)
    checker.check(f"{corner} figures", not unread and not apart and not unmatched and compared,
                  f"{len(compared)} arcs of the model against the block's timing in {path}, "
                  f"{len(compared) - len(apart)} within {TOLERANCE_PS:g} ps"
                  + (f", largest difference {abs(worst[1][0] - worst[1][1]):.2f} ps ({' '.join(worst[0])})" if worst else "")
                  + (f", {len(unread)} not found in the model" if unread else "")
                  + (f", no figure for {len(unmatched)} required arcs: {short(unmatched)}" if unmatched else ""))

    order = ["setup", "hold", "output_max", "output_min", "insertion_min", "insertion_max", "min_period"]
    for pin in SHOWN_PORTS + sorted(CLOCK_PORTS):
        for kind in order:
            found = sorted((key, values) for key, values in compared.items() if key[0] == pin and key[2] == kind)
            if not found:
                continue
            ok = all(abs(value - figure) <= TOLERANCE_PS for _, (value, figure) in found)
            parts = ", ".join(f"{key[3]} {value:.2f} ({figure:.2f})".replace("- ", "") for key, (value, figure) in found)
            checker.check(f"{corner} {pin} {kind} to {found[0][0][1]}", ok, f"model (block) {parts} ps"
                          + (", through a macro" if (pin, kind) in through_macro else ""))


# SIGN-OFF TIMING
# Sign-off writes the worst slack at every endpoint with its start point, and the constraints it applied.
# A port's figure, with the reference pin's late (L) or early (E) latency:
#   setup          period - setup uncertainty - input delay - L - slack
#   hold           E + input delay - hold uncertainty - slack
#   output, late   period - setup uncertainty - output delay + L - slack
#   output, early  slack + E - output delay + hold uncertainty
# The path reports give L or E and the drive delay and slew at the clock ports. Each data port is read at
# its own slew with its own drive added, both from the block's figures, whose session keeps sign-off's
# driving cell on the data inputs. The clock-to-output arcs take sign-off's derates.
#
# The bound of 3 ps holds for every port alike and covers the reports' rounding and what the two timers
# still read apart. On the views of release 1.2's ECO, revision 2 and the 1 GHz grade that came to 2.01 ps
# at most (clock-to-output at ss on the grade) and to 1.53 ps on setup and hold. Both runs extract the
# same layout with the same rules and extractor, so the wires get no allowance. Setup and hold are
# compared at the endpoint that sets the model's figure, so every figure is bounded both ways.
#
# Sign-off keeps each endpoint's worst path alone, so a port whose path is not the worst at the model's
# endpoint has no figure in its report. scripts/arc_timing.tcl times every port to each such endpoint on
# sign-off's own SPEF of the corner, in sign-off's modes, and its figures stand in for those arcs. Where
# both exist they must agree within 1 ps (0.35 ps at most on release 1.2's ECO views), or the timing is
# not used.
SIGNOFF_MODES = ("func", "shift")
SIGNOFF_SUFFIX = [""]                     # set from --signoff-corner-suffix
SIGNOFF_ROWS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port", "reference",
                "register", "sdc", "sink", "slack", "width", "worst"}
PORT_DRIVE_PS = 3.0
ARC_AGREEMENT_PS = 1.0
ARC_COLUMNS = ["pin", "kind", "mode", "clock", "endpoint", "slack_ps", "figure_ps"]
SIGNOFF_KINDS = ["setup", "hold", "output_max", "output_min"]
PORT_LINE = re.compile(r"^\s*\d+\s+[-.\d]+\s+([-.\d]+)\s+([-.\d]+)\s+[-.\d]+\s+[\^v]\s+(\S+) \(in\)$", re.M)
PIN_LINE = re.compile(r"\s+[-.\d]+\s+[-.\d]+\s+([-.\d]+)\s+[\^v]\s+(\S+) \(\S+\)")
NUMBER = r"-?\d+\.\d+"
REPORT_LINE = re.compile("|".join([
    r"", r"-+", r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", r"(Startpoint|Endpoint|Path Group|Path Type): .+",
    r"\s+\(.+\)", r"\[WARNING [^]]+\] .+",
    rf"\s*(\d+\s+{NUMBER}\s+)?{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[\^v]\s+\S+ \(\S+\)",
    rf"\s+({NUMBER}\s+)?{NUMBER}\s+([\^v]\s+)?(clock \S+ \((rise|fall) edge\)|clock source latency|"
    r"clock network delay \(\w+\)|(input|output) external delay|data (arrival|required) time|"
    r"library (setup|hold) time|clock uncertainty|clock reconvergence pessimism|(max|min)_delay|"
    r"slack \((MET|VIOLATED)\))"]))


def signoff_options(words):
    options = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("-clock", "-reference_pin"):
            options[word] = words[index + 1].split(":", 1)[1]
            index += 2
        elif word in ("-max", "-min", "-add_delay", "-setup", "-hold", "-early", "-late", "-pin_load"):
            options[word] = True
            index += 1
        elif word.startswith("ports:"):
            options["ports"] = word[6:].split()
            index += 1
        else:
            raise ValueError(f"unknown option {word[:40]}")
    return options


def read_signoff_table(path):
    table = {"clocks": {}, "uncertainty": {}, "delays": {}, "loads": {}, "derates": {}, "references": {},
             "sinks": {}, "ports": {}, "slacks": []}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            if ended or kind not in SIGNOFF_ROWS:
                raise ValueError(f"{path}:{number} cannot be read ({'after the end row' if ended else kind[:40]})")
            try:
                read_signoff_row(table, kind, words)
            except (ValueError, IndexError, KeyError) as error:
                raise ValueError(f"{path}:{number} cannot be read as a {kind} row ({error})")
            ended = kind == "end"
    if not ended:
        raise ValueError(f"{path} has no end row, so it is cut short")
    return table


def read_signoff_row(table, kind, words):
    if kind == "slack":
        side, role, top, slack, end, start = words[1:]
        if side not in ("max", "min") or top not in ("0", "1"):
            raise ValueError(f"side {side}, port flag {top}")
        table["slacks"].append((side, role, top == "1", float(slack) * 1000, end, start))
    elif kind == "clock":
        table["clocks"][words[1]] = float(words[2]) * 1000
    elif kind == "reference":
        clock, pin, latency = words[1:]
        table["references"][clock] = (pin, float(latency) * 1000)
    elif kind == "sink":
        clock, pin, _ = words[1:]
        table["sinks"][pin.rsplit("/", 1)[0]] = clock
    elif kind == "port":
        table["ports"][words[1]] = words[2]
    elif kind == "sdc" and words[1] == "set_clock_uncertainty":
        _, side, value, clock = words[1:]
        table["uncertainty"][(clock, side)] = float(value) * 1000
    elif kind == "sdc" and words[1] in ("set_input_delay", "set_output_delay"):
        options = signoff_options(words[3:])
        side = "max" if "-max" in options else "min" if "-min" in options else None
        if side is None or "-clock" not in options or "ports" not in options:
            raise ValueError("a port delay without -max or -min, a clock or ports")
        for port in options["ports"]:
            table["delays"][(words[1], port, side)] = (float(words[2]) * 1000, options["-clock"],
                                                      options.get("-reference_pin"))
    elif kind == "sdc" and words[1] == "set_load":
        options = signoff_options(words[2:3] + words[4:])
        for port in options["ports"]:
            table["loads"][port] = float(words[3])
    elif kind == "sdc" and words[1] == "set_timing_derate" and len(words) == 4:
        table["derates"][words[2]] = float(words[3])


def read_path_report(path):
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if not REPORT_LINE.fullmatch(line):
            raise ValueError(f"{path}:{number} cannot be read")
    paths = []
    for number, block in enumerate(re.split(r"^Startpoint: ", text, flags=re.M)[1:], 1):
        kind = re.search(r"^Path Type: (max|min)$", block, re.M)
        launch, arrival, capture = block.partition("data arrival time")
        if not kind or not arrival or not re.search(r"slack \((MET|VIOLATED)\)", capture):
            raise ValueError(f"{path}: path {number} has no path type, arrival or slack")
        # The launch of a max path and the capture of a min path are late.
        launch_side, capture_side = ("late", "early") if kind.group(1) == "max" else ("early", "late")
        ports = []
        for section, side in ((launch, launch_side), (capture, capture_side)):
            for match in PORT_LINE.finditer(section):
                slew, delay, port = match.groups()
                ports.append((port, side, float(delay) * 1000, float(slew) * 1000))
        reference = None
        lines = launch.splitlines()
        for index, line in enumerate(lines):
            if line.endswith("input external delay"):
                match = PIN_LINE.fullmatch(lines[index - 1])
                if not match:
                    raise ValueError(f"{path}: path {number} has no pin ahead of its input delay")
                reference = (match.group(2), launch_side, float(match.group(1)) * 1000)
        paths.append({"ports": ports, "reference": reference})
    if not paths:
        raise ValueError(f"{path} holds no path")
    return paths


def signoff_conditions(corner_dirs, tables):
    clocks = {}
    for clock, (pin, latency) in tables[0]["references"].items():
        sources = {table["references"].get(clock) for table in tables}
        if len(sources) != 1:
            raise ValueError(f"the modes take {clock}'s port delays from different reference pins")
        clocks[clock] = {"pin": pin, "midway": latency}
    drives = {}
    seen = {}
    for corner_dir in corner_dirs:
        for report in ("setup.rpt", "hold.rpt"):
            for path in read_path_report(corner_dir / report):
                for port, side, delay, slew in path["ports"]:
                    if port in clocks:
                        drives.setdefault((port, side), []).append((delay, slew))
                if path["reference"]:
                    pin, side, time = path["reference"]
                    seen.setdefault((pin, side), set()).add(round(time, 1))
    for clock, condition in clocks.items():
        for side in ("early", "late"):
            # The reports print 0.1 ps, so one drive can read one step apart in two of them.
            values = drives.get((clock, side), [])
            if not values or any(max(value[index] for value in values) - min(value[index] for value in values)
                                 > REPORT_STEP_PS + 1e-6 for index in (0, 1)):
                raise ValueError(f"the path reports give {len(set(values))} {side} drives at port {clock}")
            condition[f"{side}_drive"] = statistics.mean(value[0] for value in values)
            condition[f"{side}_slew"] = statistics.mean(value[1] for value in values)
        early = seen.get((condition["pin"], "early"), set())
        late = seen.get((condition["pin"], "late"), set())
        if len(early) > 1 or len(late) > 1 or not early | late:
            raise ValueError(f"the path reports give {len(early)} early and {len(late)} late arrivals at "
                             f"{clock}'s reference pin {condition['pin']}")
        midway = condition["midway"]
        condition["late"] = min(late) if late else 2 * midway - min(early)
        condition["early"] = 2 * midway - condition["late"]
        if early and late and abs(min(early) - condition["early"]) > 0.2:
            raise ValueError(f"the early and late arrivals at {condition['pin']} do not lie about its midway latency")
    return clocks


def signoff_figures(table, clocks):
    figures = {}
    for side, role, top, slack, end, start in table["slacks"]:
        if role not in ("setup", "hold", "output setup", "output hold"):
            raise ValueError(f"the check at {end} is a {role} check, which is not compared")
        port = end if top else start
        if not top and table["ports"].get(start) != "input":
            continue
        command = "set_output_delay" if top else "set_input_delay"
        delay, clock, reference = table["delays"][(command, port, side)]
        if reference != clocks[clock]["pin"]:
            raise ValueError(f"{port}'s {side} delay refers to {reference}, not to {clocks[clock]['pin']}")
        # A path into another clock's register is a crossing, timed by its own bound. Macro pins and clock
        # gate enables are not in sign-off's list of sinks and are taken to be on the port's own clock.
        if not top and table["sinks"].get(end.rsplit("/", 1)[0], clock) != clock:
            continue
        period = table["clocks"][clock]
        setup = table["uncertainty"][(clock, "-setup")]
        hold = table["uncertainty"][(clock, "-hold")]
        early, late = clocks[clock]["early"], clocks[clock]["late"]
        if top and side == "max":
            kind, value = "output_max", period - setup - delay + late - slack
        elif top:
            kind, value = "output_min", slack + early - delay + hold
        elif side == "max":
            kind, value = "setup", period - setup - delay - late - slack
        else:
            kind, value = "hold", early + delay - hold - slack
        ends = figures.setdefault((port, kind), {})
        if end not in ends or value > ends[end][0]:
            ends[end] = (value, clock)
    return figures


# The side of the clock port's drive that each figure takes. A setup check captures on the early clock and a
# hold check on the late one.
CLOCK_SIDE = {"setup": "early", "hold": "late", "output_max": "late", "output_min": "early"}


def expected_value(pin, kind, clock, clocks, drives, load, derates, tables):
    port = clocks[clock]
    side = CLOCK_SIDE[kind]
    if kind in ("setup", "hold"):
        found = arcs(pin, f"{kind}_rising", clock)
        names = ["rise_constraint", "fall_constraint"]
        if set(drives) != {"rise", "fall"}:
            raise ValueError(f"the block's figures give its own drive for {', '.join(sorted(drives)) or 'no edge'}")
        sign = -1 if kind == "setup" else 1
        inputs = {f"{edge}_constraint": {"related_pin_transition": port[f"{side}_slew"],
                                         "constrained_pin_transition": slew} for edge, (slew, _) in drives.items()}
        offsets = {f"{edge}_constraint": sign * (port[f"{side}_drive"] - delay) for edge, (_, delay) in drives.items()}
        scale, choose = 1.0, max
    else:
        found = arcs(pin, "rising_edge", clock, kind == "output_min")
        names = ["cell_rise", "cell_fall"]
        inputs = dict.fromkeys(names, {"input_net_transition": port[f"{side}_slew"],
                                       "total_output_net_capacitance": load})
        offsets = dict.fromkeys(names, port[f"{side}_drive"])
        scale, choose = derates[f"-{side}"], (max if side == "late" else min)
    if len(found) != 1 or not all(len(found[0].children(name)) == 1 for name in names):
        raise ValueError(f"{len(found)} {kind} arcs to {clock} in the model, or an arc without its tables")
    return choose(tables.lookup(found[0].children(name)[0], inputs[name]) * scale + offsets[name] for name in names)


# Timing of another layout would be compared as if it were this one's, so the run's DEF must be the same
# from its die area on.
def same_layout(checker, run, def_path):
    run_def = Path(run) / "layout" / "final.def"
    digests = []
    try:
        for path in (run_def, def_path):
            text = Path(path).read_bytes()
            start = text.find(b"\nDIEAREA")
            if start < 0:
                raise ValueError(f"{path} has no DIEAREA")
            digests.append(hashlib.sha256(text[start:]).hexdigest())
    except (OSError, ValueError) as error:
        return checker.check("sign-off run", False, f"cannot be matched with the layout: {error}")
    return checker.check("sign-off run", digests[0] == digests[1],
                         f"{run_def} is {'the same layout as' if digests[0] == digests[1] else 'not the layout of'} "
                         f"{def_path}" + ("" if digests[0] == digests[1] else ", so its timing is not compared"))


# The endpoint of the path that sets each setup and hold figure of the block's own timing, taken from
# the edge with the larger figure.
def binding_endpoints(path):
    ends = {}
    for row in read_figures(path):
        if row["kind"] in ("setup", "hold") and row["endpoint"] != "-":
            key = (row["pin"], row["kind"])
            if key not in ends or row["figure"] > ends[key][0]:
                ends[key] = (row["figure"], row["endpoint"])
    return {key: end for key, (_, end) in ends.items()}


# The slew and the driving cell's delay at each input port, for each kind and edge, as the block's own
# session timed the port.
def port_drives(path):
    drives = {}
    for row in read_figures(path):
        if row["kind"] in ("setup", "hold"):
            if row["pin_slew"] is None or row["drive"] is None:
                raise ValueError(f"{path} gives {row['pin']} {row['kind']} {row['edge']} no slew or drive")
            drives.setdefault((row["pin"], row["kind"]), {})[row["edge"]] = (row["pin_slew"], row["drive"])
    return drives


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF EXTRACTION TIMING
# The file holds one part for each mode, each headed by its corner, constraints, DEF and SPEF with their
# digests. It must be of this corner, of both modes, of the checked DEF and of the sign-off run's own SPEF.
def read_arc_timing(path, corner, run, def_path):
    spef = Path(run) / "parasitics" / f"{corner.upper()}{SIGNOFF_SUFFIX[0]}.spef"
    wanted = {"def": sha256(def_path), "parasitics": sha256(spef)}
    modes = set()
    header = {}
    figures = {}
    count = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        words = line.split()
        if line.startswith("#"):
            if len(words) < 3:
                raise ValueError(f"{where} is a header line without a value")
            if words[1] == "corner":
                header = {}
            header[words[1]] = words[2:]
            if words[1] == "corner" and words[2] != corner:
                raise ValueError(f"{where} times corner {words[2]}, not {corner}")
            if words[1] == "mode":
                modes.add(words[2])
            if words[1] in wanted and words[-1] != wanted[words[1]]:
                raise ValueError(f"{where} gives a digest of {words[2]} other than that of "
                                 + (def_path if words[1] == "def" else f"the sign-off run's {spef}") + " as it is now")
            continue
        fields = line.split("\t")
        if fields == ARC_COLUMNS:
            if not all(key in header for key in ("corner", "mode", *wanted)):
                raise ValueError(f"{where} starts a part whose header lacks its corner, mode, DEF or SPEF")
            continue
        if len(fields) != len(ARC_COLUMNS):
            raise ValueError(f"{where} has {len(fields)} fields, not {len(ARC_COLUMNS)}")
        row = dict(zip(ARC_COLUMNS, fields))
        if row["kind"] not in ("setup", "hold") or row["mode"] != header.get("mode", [None])[0]:
            raise ValueError(f"{where} is a {row['kind']} arc of mode {row['mode']} in a part of mode "
                             f"{header.get('mode', ['none'])[0]}")
        value = float(row["figure_ps"])
        ends = figures.setdefault((row["pin"], row["kind"]), {})
        if row["endpoint"] not in ends or value > ends[row["endpoint"]][0]:
            ends[row["endpoint"]] = (value, row["clock"])
        count += 1
    if modes != set(SIGNOFF_MODES):
        raise ValueError(f"{path} holds the modes {sorted(modes)}, not {list(SIGNOFF_MODES)}")
    if not count:
        raise ValueError(f"{path} holds no arc")
    return figures, spef


def check_signoff(checker, corner, run, pins, tables, required, figures_path, arcs_path, def_path):
    corner_dirs = [Path(run) / "timing" / mode / f"{corner.upper()}{SIGNOFF_SUFFIX[0]}" for mode in SIGNOFF_MODES]
    try:
        signoff = [read_signoff_table(corner_dir / "sta.tsv") for corner_dir in corner_dirs]
        clocks = signoff_conditions(corner_dirs, signoff)
        by_end = {}
        for table in signoff:
            for key, ends in signoff_figures(table, clocks).items():
                for end, (value, clock) in ends.items():
                    found = by_end.setdefault(key, {})
                    if end not in found or value > found[end][0]:
                        found[end] = (value, clock)
        binding = binding_endpoints(figures_path)
        drives = port_drives(figures_path)
    except (OSError, ValueError, KeyError) as error:
        checker.check(f"{corner} sign-off timing", False, f"cannot be read: {error}")
        return
    try:
        if not arcs_path:
            raise ValueError(f"no file given for {corner}")
        timed, spef = read_arc_timing(arcs_path, corner, run, def_path)
    except (OSError, ValueError) as error:
        checker.check(f"{corner} sign-off extraction timing", False, f"cannot be used: {error}")
        timed, spef = {}, None

    # A setup or hold figure of sign-off stands for the port only at the endpoint that sets the model's
    # figure. Sign-off keeps each endpoint's worst path alone, so where another start point takes that
    # endpoint, sign-off's figure at the port's other endpoints would describe another path, and the
    # port's own path to it is taken from the timing on sign-off's extraction.
    figures = {}
    sources = {}
    elsewhere = []
    agreement = {}
    keys = {(port, kind) for port, _, kind, _ in required}
    for key in sorted(keys | set(by_end)):
        ends = by_end.get(key, {})
        if key[1] in ("setup", "hold") and key in binding:
            end = binding[key]
            extracted = timed.get(key, {}).get(end)
            if end in ends:
                figures[key], sources[key] = ends[end], "report"
                if extracted:
                    agreement[key] = extracted[0] - ends[end][0]
            elif extracted:
                figures[key], sources[key] = extracted, "extraction"
                if ends:
                    elsewhere.append(f"{key[0]} {key[1]}")
        elif ends:
            figures[key], sources[key] = max(ends.values()), "report"

    if timed:
        differences = sorted(agreement.values())
        apart = sorted(f"{port} {kind} {difference:+.2f} ps" for (port, kind), difference in agreement.items()
                       if abs(difference) > ARC_AGREEMENT_PS)
        checker.check(f"{corner} sign-off extraction timing", differences and not apart,
                      f"{sum(len(ends) for ends in timed.values())} port arcs timed on {spef} in "
                      f"{' and '.join(SIGNOFF_MODES)}, {len(differences)} of them at an endpoint of sign-off's report"
                      + (f", timing less report from {differences[0]:+.2f} to {differences[-1]:+.2f} ps" if differences
                         else ", so none could be held against it")
                      + (f", {len(apart)} beyond {ARC_AGREEMENT_PS:g} ps: {', '.join(apart[:20])}" if apart
                         else f", all within {ARC_AGREEMENT_PS:g} ps"))
        if apart:
            figures = {key: value for key, value in figures.items() if sources[key] == "report"}
    own = [delay for edges in drives.values() for _, delay in edges.values()]
    slews = [slew for edges in drives.values() for slew, _ in edges.values()]
    checker.check(f"{corner} sign-off timing", True,
                  f"{sum(source == 'report' for source in sources.values())} port figures from "
                  f"{', '.join(str(path) for path in corner_dirs)}; "
                  + "; ".join(f"{clock} reference pin at {found['early']:.1f} to {found['late']:.1f} ps, port drive "
                              f"{found['early_drive']:.1f} to {found['late_drive']:.1f} ps at {found['early_slew']:.1f} "
                              f"to {found['late_slew']:.1f} ps of slew" for clock, found in sorted(clocks.items()))
                  + (f"; data ports {min(own):.1f} to {max(own):.1f} ps at {min(slews):.1f} to {max(slews):.1f} ps "
                     f"of slew, each its own from {figures_path}" if own else f"; no data port drive in {figures_path}"))

    derates = signoff[0]["derates"]
    compared = {}
    unread = []
    for (port, kind), (value, clock) in sorted(figures.items()):
        pin = pins.get(port)
        try:
            if pin is None:
                raise ValueError("no such pin in the model")
            if clock != clock_of(port):
                raise ValueError(f"sign-off times it on {clock}, the model on {clock_of(port)}")
            # A chip's timer adds the output pin's own capacitance, the block's wire to the port, to the load.
            load = signoff[0]["loads"].get(port) if kind.startswith("output") else None
            if load is not None:
                load += float(pin.first("capacitance", 0))
            if kind.startswith("output") and load is None:
                raise ValueError("sign-off gives no load")
            expected = expected_value(pin, kind, clock, clocks, drives.get((port, kind), {}), load, derates, tables)
        except (KeyError, IndexError, ValueError) as error:
            unread.append(f"{port} {kind}: {error}")
            continue
        bound = PORT_DRIVE_PS
        low, high = -bound, bound
        compared[(port, kind)] = (value, expected, value - expected, bound, low, high, clock)

    for line in unread[:20]:
        checker.check(f"{corner} sign-off figure", False, line)
    # Every required arc needs a figure on sign-off's extraction, from its report or from the timing on its
    # SPEF. The block's own figures come from the model's session and do not count.
    missing = sorted(f"{port} {kind}" for port, kind in keys if (port, kind) not in figures)
    from_timing = sorted(f"{key[0]} {key[1]} {compared[key][2]:+.2f}" for key in compared
                         if sources[key] == "extraction")
    checker.check(f"{corner} sign-off figures", not missing and not unread,
                  f"{len(compared)} arcs of the model compared, {len(compared) - len(from_timing)} with sign-off's "
                  f"report and {len(from_timing)} with the timing on its extraction"
                  + (f", {len(unread)} could not be compared" if unread else "")
                  + (f", no figure on sign-off's extraction for {len(missing)} of {len(keys)} required arcs: "
                     f"{', '.join(missing)}" if missing else ", every required arc among them")
                  + (f"; sign-off less model on the timed arcs (ps): {', '.join(from_timing)}" if from_timing else "")
                  + (f"; of these, {len(elsewhere)} have sign-off paths only at endpoints other than the model's"
                     if elsewhere else ""))

    for kind in SIGNOFF_KINDS:
        found = {key: values for key, values in compared.items() if key[1] == kind}
        if not found:
            checker.check(f"{corner} sign-off {kind}", False, "no port compared")
            continue
        outside = {key: values for key, values in found.items()
                   if values[2] > values[5] or (values[4] is not None and values[2] < values[4])}
        for (port, _), (value, expected, difference, bound, low, high, clock) in sorted(outside.items())[:20]:
            checker.check(f"{corner} sign-off {kind} {port}", False,
                          f"sign-off {value:.2f} ps, model {expected:.2f} ps, difference {difference:+.2f} ps outside "
                          + (f"{low:+.2f} to " if low is not None else "") + f"{high:+.2f} ps"
                          + (", timed on its extraction" if sources[(port, kind)] == "extraction" else ""))
        short_of_half = []
        for clock in sorted({values[6] for values in found.values()}):
            of_clock = [values for values in found.values() if values[6] == clock]
            within = sum(abs(values[2]) <= values[3] for values in of_clock)
            if kind in ("setup", "hold") and 2 * within < len(of_clock):
                short_of_half.append(f"{clock} {within} of {len(of_clock)}")
        differences = sorted(values[2] for values in found.values())
        within = sum(abs(values[2]) <= values[3] for values in found.values())
        timing = sum(sources[key] == "extraction" for key in found)
        checker.check(f"{corner} sign-off {kind}", not outside and not short_of_half,
                      f"{len(found)} ports ({len(found) - timing} from sign-off's report, {timing} timed on its "
                      f"extraction), sign-off less model from {differences[0]:+.2f} to {differences[-1]:+.2f} ps "
                      f"(median {statistics.median(differences):+.2f}), {within} within {PORT_DRIVE_PS:g} ps both ways"
                      + (f", {len(outside)} outside the bounds" if outside else "")
                      + (f", fewer than half of the ports within it for {', '.join(short_of_half)}" if short_of_half else ""))

    for port in SHOWN_PORTS:
        for kind in SIGNOFF_KINDS:
            if (port, kind) in compared:
                value, expected, difference, bound, low, high, clock = compared[(port, kind)]
                ok = difference <= high and (low is None or difference >= low)
                checker.check(f"{corner} sign-off {port} {kind} to {clock}", ok,
                              f"sign-off {value:.2f} ps, model {expected:.2f} ps, difference {difference:+.2f} ps"
                              + (", timed on its extraction" if sources[(port, kind)] == "extraction" else ""))


def corner_paths(values, option):
    paths = {}
    for value in values:
        corner, _, path = value.partition("=")
        if not path:
            raise SystemExit(f"FAIL {option} {value}: give CORNER=PATH")
        paths[corner] = path
    return paths


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the layout they come from")
    parser.add_argument("--top", default="sylhet_bpu")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout of the views")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--west-pins", required=True,
                        help="core-side pin order, north to south on the west edge or west to east on the north")
    parser.add_argument("--pin-edge", choices=("west", "north"), default="west", help="edge of the core-side pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--settings", required=True, help="flow settings, for the taps and fill left out")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--figures", action="append", default=[], help="CORNER=PATH of the block's own figures")
    parser.add_argument("--kit-lib", required=True, help="Liberty folder of the kit the models were timed on")
    parser.add_argument("--signoff", required=True, help="sign-off run of the same layout, for its timing")
    parser.add_argument("--signoff-corner-suffix", default="", help="added to SS, TT and FF in the sign-off run's names")
    parser.add_argument("--signoff-arcs", action="append", default=[],
                        help="CORNER=PATH of scripts/arc_timing.tcl's timing on the sign-off run's SPEF")
    args = parser.parse_args()
    SIGNOFF_SUFFIX[0] = args.signoff_corner_suffix

    checker = Checker()
    try:
        design = read_def(args.def_file)
    except (OSError, ValueError) as error:
        checker.check("def", False, str(error))
        print("FAILED: the DEF could not be read, so no view was checked")
        return 1

    steps = [
        ("lef", lambda: check_lef(checker, design, args.lef, args.west_pins, args.pin_edge, args.top)),
        ("netlists", lambda: check_netlists(checker, design, [("netlist", args.netlist, False),
                                                              ("power netlist", args.power_netlist, True)],
                                            args.settings, args.top)),
    ]
    libraries = corner_paths(args.liberty, "--liberty")
    figures = corner_paths(args.figures, "--figures")
    signoff_arcs = corner_paths(args.signoff_arcs, "--signoff-arcs")
    signoff = args.signoff if same_layout(checker, args.signoff, args.def_file) else None
    if not libraries:
        checker.check("liberty", False, "no model given")
    for corner, path in libraries.items():
        steps.append((f"{corner} liberty", lambda corner=corner, path=path: check_liberty(
            checker, corner, path, design, figures.get(corner, f"(no figures for {corner})"), args.kit_lib, args.top,
            signoff, signoff_arcs.get(corner), args.def_file)))
    for label, step in steps:
        try:
            step()
        except Exception as error:
            checker.check(label, False, f"cannot be checked: {type(error).__name__} {error}")

    if checker.failures:
        print(f"FAILED: {checker.failures} view checks failed")
        return 1
    print("PASSED: every view check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
