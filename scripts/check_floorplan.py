#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

TARGET_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
SPARE_PREFIX = "spare_"               # spare cells, added after the floorplan
POWER_NETS = ("VDD", "VSS")
STRAP_LAYER = "M5"
MACRO_ORIENTATIONS = {"N", "FN"}      # R0 and MY
MACRO_GRID_UM = 0.048                 # M4 track pitch, on which an origin puts every macro pin on a track
CHAINS_PER_CLOCK = {"clk": 7, "cfg_clk": 1}
TOP_SIGNAL_LAYER = 7
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP PRE", "ENDCAP POST", "CORE ENDCAP"}
SETTINGS = ["cell_lefs", "macro_lefs", "target_utilization", "core_margin", "macro_halo",
            "macro_orientations", "signal_layers", "clock_layers", "scan_chains", "sync_pattern"]


def read_settings(path):
    """Evaluate the settings file in tclsh, as the flow does, and return the named variables."""
    script = (f"source {{{path}}}\n"
              "foreach name {" + " ".join(SETTINGS) + "} {\n"
              "    if {![info exists $name]} { puts \"missing $name\"; exit 1 }\n"
              "    puts \"$name\\t[set $name]\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL settings: {path} could not be read: {result.stdout}{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def tcl_list(text):
    return text.split()


def read_lefs(paths):
    """Size and class of each macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    masters.setdefault(name, {"class": "", "size": (0.0, 0.0)})
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def statements(text):
    """DEF statements of a section, as word lists."""
    return [part.split() for part in text.split(";") if part.strip()]


def point(words, previous):
    """A DEF point ( x y [extension] ), where * repeats the previous coordinate."""
    if len(words) not in (2, 3) or ("*" in words and previous is None):
        raise ValueError(f"point ( {' '.join(words)} )")
    x = previous[0] if words[0] == "*" else int(words[0])
    y = previous[1] if words[1] == "*" else int(words[1])
    extension = int(words[2]) if len(words) == 3 else 0
    return x, y, extension


def segment_box(first, second, width):
    (x0, y0, extension0), (x1, y1, extension1) = sorted((first, second))
    half = width / 2
    if x0 == x1:
        return x0 - half, y0 - extension0, x0 + half, y1 + extension1
    if y0 == y1:
        return x0 - extension0, y0 - half, x1 + extension1, y0 + half
    raise ValueError(f"diagonal wire ( {x0} {y0} ) ( {x1} {y1} )")


def special_shapes(section, scale):
    """Wire segments of the special nets as (net, layer, shape, box in um). Vias, rectangles and
    polygons are skipped. A word out of place in a wire raises ValueError, so that the strap check fails."""
    shapes = []
    for words in statements(section.replace("(", " ( ").replace(")", " ) ")):
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"statement {' '.join(words[:6])}")
        net = words[1]
        wire = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if word == "SHIELD":
                    index += 1
                if index + 2 >= len(words):
                    raise ValueError(f"{net}: wire without a layer and width")
                wire = {"layer": words[index + 1], "width": int(words[index + 2]), "shape": None, "points": []}
                index += 3
            elif word == "+" and wire and index + 2 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[index + 1] == "SHAPE":
                    wire["shape"] = words[index + 2]
                index += 3
            elif word == "+":
                wire = None
                index += 1
            elif wire is None:
                index += 1
            elif word == "MASK":
                index += 2
            elif word == "(":
                if ")" not in words[index:]:
                    raise ValueError(f"{net}: unclosed point")
                end = words.index(")", index)
                previous = wire["points"][-1] if wire["points"] else None
                current = point(words[index + 1:end], previous)
                if previous:
                    box = segment_box(previous, current, wire["width"])
                    shapes.append((net, wire["layer"], wire["shape"], tuple(value / scale for value in box)))
                wire["points"].append(current)
                index = end + 1
            elif wire["points"]:
                index += 1
            else:
                raise ValueError(f"{net}: {word} before the first point of a wire")
    return shapes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special": None, "special_error": None}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = float(design["units"])
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"FAIL def: {path} has no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design["rows"].append({"name": row.group(1), "x": int(row.group(3)) / scale, "y": int(row.group(4)) / scale,
                               "count": int(row.group(6)), "step": int(row.group(8)) / scale,
                               "site": row.group(2)})

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component.update(status=word, x=int(words[index + 2]) / scale,
                                 y=int(words[index + 3]) / scale, orient=words[index + 5])
        design["components"][words[1]] = component

    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "layer": None, "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["x"] = int(words[index + 2]) / scale
                pin["y"] = int(words[index + 3]) / scale
        design["pins"][words[1]] = pin

    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        terms = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:])):
            terms.append((match.group(1), match.group(2)))
        design["nets"][words[1]] = terms

    special = section("SPECIALNETS")
    if not special:
        design["special_error"] = "no SPECIALNETS section"
    else:
        try:
            design["special"] = special_shapes(special, scale)
        except (ValueError, IndexError) as error:
            design["special_error"] = f"SPECIALNETS not read at {error}"
    return design


def read_pending(path):
    """Keys of the project's own open items: rows whose first word has no colon."""
    keys = set()
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys.add(words[0])
    return keys


def item_key(item):
    return "floorplan_" + re.sub(r"\W+", "_", item).strip("_")


class Checker:
    def __init__(self, pending=()):
        self.pending = set(pending)
        self.failures = 0
        self.open = 0

    def check(self, item, ok, detail):
        key = item_key(item)
        if ok:
            print(f"PASS {item}: {detail}")
        elif key in self.pending:
            print(f"OPEN {item}: {detail} (pending as {key})")
            self.open += 1
        else:
            print(f"FAIL {item}: {detail} (key {key})")
            self.failures += 1


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else None


def row_height(design, masters):
    sites = {row["site"] for row in design["rows"]}
    return max(masters[site]["size"][1] for site in sites) if sites <= set(masters) else 0.0


def core_box(design, settings):
    """The die less the core margin. Rows cannot give it, because a flush column cuts them short."""
    if not design["rows"] or design["die"] is None:
        return None
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    return x0 + margin, y0 + margin, x1 - margin, y1 - margin


def areas(design, masters):
    """Cell, spare cell and macro area of a layout in um2, the spare count and masters without LEF."""
    area = defaultdict(float)
    spares = 0
    unknown = set()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            area["macro"] += width * height
        elif master["class"] in PHYSICAL_CLASSES:
            continue
        elif name.startswith(SPARE_PREFIX):
            area["spare"] += width * height
            spares += 1
        else:
            area["cell"] += width * height
    return area, spares, unknown


def free_area(core, macro_area):
    x0, y0, x1, y1 = core
    return (x1 - x0) * (y1 - y0) - macro_area


def check_utilization(floorplan, layout, masters, settings, checker):
    target = float(settings["target_utilization"])
    checker.check("utilization target", abs(target - TARGET_UTILIZATION) < 1e-9,
                  f"settings {100 * target:.1f}%, plan {100 * TARGET_UTILIZATION:.1f}%")
    core = core_box(floorplan, settings)
    if core is None:
        checker.check("utilization", False, "the layout has no rows")
        return
    x0, y0, x1, y1 = core
    area, spares, unknown = areas(floorplan, masters)
    checker.check("cell masters", not unknown, f"{len(unknown)} masters without LEF {sorted(unknown)[:5]}")
    free = free_area(core, area["macro"])
    utilization = area["cell"] / free if free > 0 else float("inf")
    left_out = f", {spares} spare cells left out" if spares else ""
    checker.check("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.2f}% of the core less macros "
                  f"(cells {area['cell']:.1f} um2, core {x1 - x0:.2f} x {y1 - y0:.2f} um, "
                  f"macros {area['macro']:.1f} um2{left_out}), "
                  f"target {100 * TARGET_UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")

    # With spare cells, for information
    core = core_box(layout, settings)
    if core is None:
        print("INFO utilization with spare cells: not figured, the placed layout has no rows")
        return
    area, spares, _ = areas(layout, masters)
    free = free_area(core, area["macro"])
    utilization = (area["cell"] + area["spare"]) / free if free > 0 else float("inf")
    print(f"INFO utilization with spare cells: {100 * utilization:.2f}% of the core less macros in the placed layout "
          f"(cells {area['cell'] + area['spare']:.1f} um2, {spares} of them spare with {area['spare']:.1f} um2)")


def macros_of(design, masters):
    found = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            width, height = master["size"]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            found[name] = (component, (component["x"], component["y"], component["x"] + width, component["y"] + height))
    return found


def check_macros(design, masters, settings, checker):
    macros = macros_of(design, masters)
    checker.check("macro count", len(macros) > 0, f"{len(macros)} macros")
    placed = {name: box for name, (component, box) in macros.items() if component["status"] in ("FIXED", "FIRM", "PLACED")}
    checker.check("macros placed", len(placed) == len(macros), f"{len(macros) - len(placed)} unplaced")

    wrong = [f"{name} {component['orient']}" for name, (component, _) in macros.items()
             if component["orient"] not in MACRO_ORIENTATIONS]
    checker.check("macro orientation", not wrong, f"all R0 or MY" if not wrong else f"{wrong[:4]}")
    off_grid = [name for name, (component, _) in macros.items() if component["x"] is not None
                and any(abs(value / MACRO_GRID_UM - round(value / MACRO_GRID_UM)) > 1e-3
                        for value in (component["x"], component["y"]))]
    checker.check("macro grid", not off_grid, f"origins on the {MACRO_GRID_UM} um grid" if not off_grid else f"{off_grid[:4]}")
    allowed = set(tcl_list(settings["macro_orientations"]))
    checker.check("macro orientation settings", allowed <= {"R0", "MY"}, f"settings allow {sorted(allowed)}")

    core = core_box(design, settings)
    if core is None:
        return
    x0, y0, x1, y1 = core
    halo = float(settings["macro_halo"])
    clashes = [f"{name} off the core" for name, box in placed.items()
               if box[0] < x0 - 1e-3 or box[1] < y0 - 1e-3 or box[2] > x1 + 1e-3 or box[3] > y1 + 1e-3]
    boxes = sorted(placed.items(), key=lambda item: item[1][0])
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if (min(box[2], other_box[2]) - max(box[0], other_box[0]) > 1e-3
                    and min(box[3], other_box[3]) - max(box[1], other_box[1]) > 1e-3):
                clashes.append(f"{name} overlaps {other}")
    checker.check("macro overlap", not clashes,
                  "every macro inside the core and clear of the others" if not clashes else "; ".join(clashes[:4]))
    checker.check("halo settings", halo > 0, f"{halo} um")
    rows_in = 0
    for row in design["rows"]:
        row_box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + row_height(design, masters))
        for box in placed.values():
            if (row_box[0] < box[2] + halo - 1e-3 and row_box[2] > box[0] - halo + 1e-3
                    and row_box[1] < box[3] + halo - 1e-3 and row_box[3] > box[1] - halo + 1e-3):
                rows_in += 1
                break
    checker.check("row keep-out", rows_in == 0, f"{rows_in} rows within the {halo} um halo of a macro")
    cells_in = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        width, height = master["size"]
        for box in placed.values():
            if (component["x"] < box[2] + halo - 1e-3 and component["x"] + width > box[0] - halo + 1e-3
                    and component["y"] < box[3] + halo - 1e-3 and component["y"] + height > box[1] - halo + 1e-3):
                cells_in.append(name)
                break
    checker.check("cell keep-out", not cells_in, f"{len(cells_in)} cells within a macro halo {cells_in[:3]}")


def check_straps(design, masters, checker):
    # A strap feeds a row through the via on the row's rail of its own net, so it has to reach that rail
    # and need not cover the whole row. The PDN ends each strap on its net's outermost rail, which is
    # the outer edge of the first or last row.
    item = "row straps"
    if design["special"] is None:
        checker.check(item, False, design["special_error"])
        return
    rails = {net: set() for net in POWER_NETS}
    straps = {net: [] for net in POWER_NETS}
    for net, layer, shape, box in design["special"]:
        if net not in rails:
            continue
        if shape == "FOLLOWPIN" and box[3] - box[1] < box[2] - box[0]:
            rails[net].add(round((box[1] + box[3]) / 2, 3))
        elif layer == STRAP_LAYER and shape in ("STRIPE", None):
            straps[net].append(box)
    height = row_height(design, masters)
    missing = [f"no {STRAP_LAYER} stripe of {net}" for net in POWER_NETS if not straps[net]]
    missing += [f"no rail of {net}" for net in POWER_NETS if not rails[net]]
    if not design["rows"] or not height:
        missing.append("no rows of a known site")
    if missing:
        checker.check(item, False, ", ".join(missing))
        return

    misses = []
    for row in design["rows"]:
        x0, x1 = row["x"], row["x"] + row["count"] * row["step"]
        edges = (row["y"], row["y"] + height)
        lacking = []
        for net in POWER_NETS:
            rail = [edge for edge in edges if round(edge, 3) in rails[net]]
            if not any(box[0] >= x0 - 1e-3 and box[2] <= x1 + 1e-3
                       and any(box[1] <= edge + 1e-3 and box[3] >= edge - 1e-3 for edge in rail)
                       for box in straps[net]):
                lacking.append(net if rail else f"{net} rail")
        if lacking:
            misses.append(f"{row['name']} ({x0:.3f}, {edges[0]:.3f}) to ({x1:.3f}, {edges[1]:.3f}) "
                          f"without {' or '.join(lacking)}")
    count = len(design["rows"])
    checker.check(item, not misses,
                  f"{count} row segments, each crossed by a VDD and a VSS {STRAP_LAYER} strap" if not misses
                  else f"{len(misses)} of {count} row segments: " + "; ".join(misses[:4]))


def check_pins(design, pin_file, checker):
    with open(pin_file) as handle:
        west = [line.strip() for line in handle if line.strip()]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    fetch = [name for name in signals if re.match(r"(req|rsp|res|rdr)_", name)]
    missing = sorted(set(fetch) - set(west))
    unknown = [name for name in west if name not in signals]
    checker.check("west pin list", not missing and not unknown,
                  f"{len(west)} bits" if not missing and not unknown else f"missing {missing[:4]}, unknown {unknown[:4]}")

    off_west = [name for name in west if name in signals and (signals[name]["x"] is None or signals[name]["x"] > die_x0 + 1.0)]
    checker.check("west pins on the west edge", not off_west, f"{len(off_west)} elsewhere {off_west[:4]}")
    heights = [signals[name]["y"] for name in west if name in signals and signals[name]["y"] is not None]
    ordered = all(upper > lower for upper, lower in zip(heights, heights[1:]))
    checker.check("west pin order", ordered and len(heights) == len(west), "north to south as listed")

    south = [name for name in signals if name not in west]
    off_south = [name for name in south if signals[name]["y"] is None or signals[name]["y"] > die_y0 + 1.0]
    checker.check("other pins on the south edge", not off_south and south, f"{len(south)} pins, {len(off_south)} elsewhere {off_south[:4]}")

    high = [name for name, pin in signals.items() if (layer_number(pin["layer"]) or 99) > TOP_SIGNAL_LAYER]
    checker.check("pin layers", not high, f"all signal pins on M1 to M{TOP_SIGNAL_LAYER}" if not high else f"{high[:4]}")


def check_layers(settings, checker):
    for name in ("signal_layers", "clock_layers"):
        bounds = [layer_number(part) for part in settings[name].split("-")]
        ok = len(bounds) == 2 and None not in bounds and 1 <= bounds[0] <= bounds[1] <= TOP_SIGNAL_LAYER
        checker.check(f"routing layers {name}", ok, f"{settings[name]}, allowed M1 to M{TOP_SIGNAL_LAYER}")


def check_scan(design, settings, checker):
    components = design["components"]
    pins_of_net = design["nets"]
    net_of = {}
    for net, terms in pins_of_net.items():
        for term in terms:
            net_of[term] = net

    output_pins = ("Y", "QN", "GCLK", "H", "L")

    def driver(net):
        for component, pin in pins_of_net.get(net, []):
            if component != "PIN" and pin in output_pins:
                return component
        return None

    def clock_of(flop):
        """The clock port behind a clock pin, through clock gates and buffers."""
        net = net_of.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for component, pin in pins_of_net.get(net, []) if component == "PIN"]
            if ports:
                return ports[0]
            cell = driver(net)
            if cell is None:
                return None
            net = net_of.get((cell, "CLK" if components[cell]["master"].startswith("ICG") else "A"))
        return None

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items() if component["master"].startswith("DFF")]
    checker.check("scan flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} without scan")

    def data_loads(net, depth=3):
        """Flops whose D a net reaches, through buffers and inverters."""
        found = []
        for component, pin in pins_of_net.get(net, []):
            if component == "PIN":
                continue
            if pin == "D" and component in flops:
                found.append(component)
            elif pin == "A" and depth > 1 and re.match(r"(BUF|INV)", components[component]["master"]):
                found += data_loads(net_of.get((component, "Y")), depth - 1)
        return found

    def follow(net):
        """Scan inputs and output ports reached from a net through buffers and inverters, which
        repair may put on a chain."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in pins_of_net.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI" and component in flops:
                    found.append((component, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", components[component]["master"]):
                    out = net_of.get((component, "Y"))
                    if out:
                        queue.append(out)
        return found

    chains = []
    broken = []
    in_chain = set()
    index = 0
    while f"scan_in[{index}]" in design["pins"] or f"scan_in\\[{index}\\]" in design["pins"]:
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, design["pins"].get(f"scan_in\\[{index}\\]"))["net"]
        chain = []
        while True:
            reached = follow(net)
            inputs = [term for term in reached if term[0] != "PIN"]
            outputs = [term for term in reached if term[0] == "PIN"]
            if len(inputs) == 1 and not outputs:
                flop = inputs[0][0]
                if flop in in_chain:
                    broken.append(f"chain {index} meets {flop} again")
                    break
                chain.append(flop)
                in_chain.add(flop)
                net = net_of.get((flop, "QN"))
                continue
            if outputs and not inputs and outputs[0][1] in (f"scan_out[{index}]", f"scan_out\\[{index}\\]"):
                chains.append(chain)
            else:
                broken.append(f"chain {index} ends at {reached[:3]} after {len(chain)} flops")
            break
        index += 1

    checker.check("scan chains complete", not broken, f"{len(chains)} chains" if not broken else "; ".join(broken[:3]))
    expected = sum(CHAINS_PER_CLOCK.values())
    checker.check("scan chain count", len(chains) == expected, f"{len(chains)}, plan {expected}")
    missed = len(flops - in_chain)
    checker.check("scan flops stitched", missed == 0, f"{missed} scan flops outside every chain")

    per_clock = defaultdict(int)
    mixed = []
    for number, chain in enumerate(chains):
        clocks = {clock_of(flop) for flop in chain}
        if len(clocks) != 1:
            mixed.append(f"chain {number} on {sorted(map(str, clocks))}")
            continue
        per_clock[clocks.pop()] += 1
    checker.check("scan chain domains", not mixed, "one clock a chain" if not mixed else "; ".join(mixed[:3]))
    checker.check("scan chains per clock", dict(per_clock) == CHAINS_PER_CLOCK,
                  f"{dict(per_clock)}, plan {CHAINS_PER_CLOCK}")
    planned = dict(zip(tcl_list(settings["scan_chains"])[::2], map(int, tcl_list(settings["scan_chains"])[1::2])))
    checker.check("scan chain settings", planned == CHAINS_PER_CLOCK, f"settings {planned}")

    # A synchronizer's first stage feeds the D of its second stage; its chain must go on to that flop.
    pattern = re.compile(settings["sync_pattern"].replace("\\", "").replace(".", r"\.").replace("*", ".*"))
    sync = {flop for flop in flops if pattern.fullmatch(flop.replace("\\", ""))}
    bad_ends = []
    pairs = 0
    for chain in chains:
        for position, flop in enumerate(chain):
            if flop not in sync:
                continue
            seconds = [component for component in data_loads(net_of.get((flop, "QN"))) if component in sync]
            if not seconds:
                continue
            pairs += 1
            if position + 1 == len(chain) or chain[position + 1] != seconds[0]:
                bad_ends.append(flop)
    checker.check("synchronizer stages", sync and not bad_ends,
                  f"{pairs} first stages, each followed by its second" if not bad_ends else f"{bad_ends[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--floorplan", required=True, help="floorplan with scan flops, for the utilization")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--pins", required=True, help="west pin order, one port bit a line")
    parser.add_argument("--pending", help="open items; a row keyed by an item's key reports it as OPEN")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        sys.exit("FAIL setup: FLOW_HOME is not set, so the kit's LEF files cannot be found")
    settings = read_settings(args.settings)
    masters = read_lefs(tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
    design = read_def(args.def_file)

    checker = Checker(read_pending(args.pending))
    check_utilization(read_def(args.floorplan), design, masters, settings, checker)
    check_macros(design, masters, settings, checker)
    check_straps(design, masters, checker)
    check_pins(design, args.pins, checker)
    check_layers(settings, checker)
    check_scan(design, settings, checker)
    if checker.failures:
        print(f"FAILED: {checker.failures} of the floorplan and scan checks failed, {checker.open} open")
        return 1
    if checker.open:
        print(f"OPEN: {checker.open} of the floorplan and scan checks failed, each on the pending list")
        return 0
    print("PASSED: every floorplan and scan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
