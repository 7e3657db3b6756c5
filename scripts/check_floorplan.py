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
# Settings that older files lack, with the base's values
OPTIONAL_SETTINGS = {"core_side_edge": "west", "column_edge": "north", "north_pin_layer": "M5",
                     "north_pin_clearance": "0", "core_outline": ""}
CORE_SIDE_PORTS = re.compile(r"(req|rsp|res|rdr)_")
EXACT_UM = 0.001                      # outlines and edges agree to 1 nm


def read_settings(path):
    """Evaluate the settings file in tclsh, as the flow does, and return the named variables."""
    # tclsh reading stdin goes on after an error, so the source is caught to stop there.
    script = (f"if {{[catch {{source {{{path}}}}} message]}} {{ puts \"error $message\"; exit 1 }}\n"
              "foreach name {" + " ".join(SETTINGS) + "} {\n"
              "    if {![info exists $name]} { puts \"missing $name\"; exit 1 }\n"
              "    puts \"$name\\t[set $name]\"\n"
              "}\n"
              "foreach name {" + " ".join(OPTIONAL_SETTINGS) + "} {\n"
              "    if {[info exists $name]} { puts \"$name\\t[set $name]\" }\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL settings: {path} could not be read: {result.stdout}{result.stderr}")
    values = dict(OPTIONAL_SETTINGS)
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
                try:
                    end = words.index(")", index)
                except ValueError:
                    raise ValueError(f"{net}: unclosed point") from None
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


# Corner of a shape under each DEF orientation
ORIENTATIONS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
                "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
                "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def pin_box(rect, location, orient):
    """A pin shape placed at its location, as (x0, y0, x1, y1) in the units of its numbers."""
    if orient not in ORIENTATIONS:
        raise ValueError(f"orientation {orient}")
    corners = [ORIENTATIONS[orient](rect[0], rect[1]), ORIENTATIONS[orient](rect[2], rect[3])]
    xs = [location[0] + corner[0] for corner in corners]
    ys = [location[1] + corner[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def pin_shape(words):
    """Layer, rectangle, location and orientation of a pin statement's first port, or ValueError."""
    layer = rect = location = orient = None
    for index, word in enumerate(words):
        if word == "LAYER" and layer is None:
            layer = words[index + 1]
            start = words.index("(", index)
            rect = tuple(int(words[start + offset]) for offset in (1, 2, 5, 6))
            if words[start + 3] != ")" or words[start + 4] != "(" or words[start + 7] != ")":
                raise ValueError(f"shape {' '.join(words[start:start + 8])}")
        elif word in ("PLACED", "FIXED", "COVER") and location is None:
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ValueError(f"location {' '.join(words[index:index + 6])}")
            location = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
    if layer is None or location is None:
        raise ValueError("no shape or no location")
    return layer, pin_box(rect, location, orient)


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
        pin = {"net": None, "use": "SIGNAL", "layer": None, "x": None, "y": None, "box": None, "error": None}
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
        try:
            _, box = pin_shape(" ".join(words).replace("(", " ( ").replace(")", " ) ").split())
            pin["box"] = tuple(value / scale for value in box)
        except (ValueError, IndexError) as error:
            pin["error"] = str(error)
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


def read_pin_list(pin_file):
    with open(pin_file) as handle:
        return [line.strip() for line in handle if line.strip()]


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def check_pin_list(edge, listed, signals, checker):
    fetch = [name for name in signals if CORE_SIDE_PORTS.match(name)]
    missing = sorted(set(fetch) - set(listed))
    unknown = [name for name in listed if name not in signals]
    checker.check(f"{edge} pin list", not missing and not unknown,
                  f"{len(listed)} bits" if not missing and not unknown else f"missing {missing[:4]}, unknown {unknown[:4]}")


def check_other_pins(signals, listed, die, checker):
    south = [name for name in signals if name not in listed]
    off_south = [name for name in south if signals[name]["y"] is None or signals[name]["y"] > die[1] + 1.0]
    checker.check("other pins on the south edge", not off_south and south, f"{len(south)} pins, {len(off_south)} elsewhere {off_south[:4]}")

    high = [name for name, pin in signals.items() if (layer_number(pin["layer"]) or 99) > TOP_SIGNAL_LAYER]
    checker.check("pin layers", not high, f"all signal pins on M1 to M{TOP_SIGNAL_LAYER}" if not high else f"{high[:4]}")


def check_pins(design, pin_file, checker):
    west = read_pin_list(pin_file)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    signals = signal_pins(design)
    check_pin_list("west", west, signals, checker)

    off_west = [name for name in west if name in signals and (signals[name]["x"] is None or signals[name]["x"] > die_x0 + 1.0)]
    checker.check("west pins on the west edge", not off_west, f"{len(off_west)} elsewhere {off_west[:4]}")
    heights = [signals[name]["y"] for name in west if name in signals and signals[name]["y"] is not None]
    ordered = all(upper > lower for upper, lower in zip(heights, heights[1:]))
    checker.check("west pin order", ordered and len(heights) == len(west), "north to south as listed")
    check_other_pins(signals, west, design["die"], checker)


def strap_pairs(shapes, layer, band):
    """x ranges of the VDD and VSS stripes on a layer that run north to south and reach into the band
    (y0, y1). Stripes nearer to each other than a stripe's width are taken as one pair."""
    stripes = sorted((box[0], box[2]) for net, shape_layer, shape, box in shapes
                     if net in POWER_NETS and shape_layer == layer and shape in ("STRIPE", None)
                     and box[3] - box[1] > box[2] - box[0] and box[1] < band[1] and box[3] > band[0])
    pairs = []
    for x0, x1 in stripes:
        if pairs and x0 - pairs[-1][1] < x1 - x0:
            pairs[-1] = (pairs[-1][0], max(pairs[-1][1], x1))
        else:
            pairs.append((x0, x1))
    return pairs


def strap_clearance(box, pairs):
    """Distance from a pin's centre line to the nearest strap-pair edge (negative inside a pair), that pair,
    and whether the pin's shape overlaps a pair."""
    centre = (box[0] + box[2]) / 2
    nearest = None
    for x0, x1 in pairs:
        distance = x0 - centre if centre < x0 else centre - x1 if centre > x1 else -min(centre - x0, x1 - centre)
        if nearest is None or distance < nearest[0]:
            nearest = (distance, (x0, x1))
    overlap = any(box[0] < x1 and box[2] > x0 for x0, x1 in pairs)
    return nearest[0], nearest[1], overlap


def check_north_pins(design, pin_file, settings, checker):
    north = read_pin_list(pin_file)
    die_y1 = design["die"][3]
    signals = signal_pins(design)
    check_pin_list("north", north, signals, checker)

    found = [name for name in north if name in signals]
    unplaced = [f"{name} ({signals[name]['error']})" for name in found if signals[name]["box"] is None]
    placed = [name for name in found if signals[name]["box"] is not None]
    off = [f"{name} top {signals[name]['box'][3]:.3f}" for name in placed
           if abs(signals[name]["box"][3] - die_y1) > EXACT_UM]
    absent = len(north) - len(found)
    checker.check("north pins on the north edge", placed and not unplaced and not off and not absent,
                  f"{len(placed)} pins touching the die's top at {die_y1:.3f} um" if not unplaced and not off and not absent
                  else f"{absent} missing, {len(unplaced)} without a shape {unplaced[:2]}, {len(off)} elsewhere {off[:4]}")

    layer = settings["north_pin_layer"]
    other = [f"{name} {signals[name]['layer']}" for name in found if signals[name]["layer"] != layer]
    checker.check("north pin layer", found and not other,
                  f"all {len(found)} on {layer}" if not other else f"{len(other)} not on {layer}: {other[:4]}")

    centres = [(name, (signals[name]["box"][0] + signals[name]["box"][2]) / 2) for name in placed]
    back = [f"{name} at {x:.3f} um after {previous} at {previous_x:.3f} um"
            for (previous, previous_x), (name, x) in zip(centres, centres[1:]) if x <= previous_x]
    ordered = not back and centres and len(centres) == len(north)
    checker.check("north pin order", ordered,
                  f"west to east as listed, {centres[0][0]} at {centres[0][1]:.3f} um to {centres[-1][0]} at "
                  f"{centres[-1][1]:.3f} um" if ordered
                  else f"{len(back)} out of order: {'; '.join(back[:3])}" if back
                  else f"{len(centres)} of {len(north)} listed pins placed")

    # The pins lie above the core, but their tracks run south into it, past the strap pairs that
    # reach the top row.
    item = "north pins clear of the straps"
    clearance = float(settings["north_pin_clearance"])
    if design["special"] is None:
        checker.check(item, False, design["special_error"])
    elif not design["rows"]:
        checker.check(item, False, "the layout has no rows")
    elif not placed or unplaced or absent:
        checker.check(item, False, f"{len(placed)} of {len(north)} listed pins have a shape")
    else:
        top_row = max(row["y"] for row in design["rows"])
        pairs = strap_pairs(design["special"], STRAP_LAYER, (top_row, die_y1))
        if not pairs:
            checker.check(item, False, f"no {STRAP_LAYER} stripe of VDD or VSS reaches the top row at {top_row:.3f} um")
        else:
            close = []
            least = None
            for name in placed:
                distance, pair, overlap = strap_clearance(signals[name]["box"], pairs)
                least = distance if least is None else min(least, distance)
                if overlap or distance < clearance - 1e-6:
                    close.append(f"{name} at {(signals[name]['box'][0] + signals[name]['box'][2]) / 2:.3f} um, "
                                 f"{distance:.3f} um from the pair at {pair[0]:.3f} to {pair[1]:.3f} um")
            checker.check(item, not close,
                          f"{len(placed)} pins, the nearest {least:.3f} um from one of {len(pairs)} {STRAP_LAYER} "
                          f"strap pairs, clearance {clearance:.3f} um" if not close
                          else f"{len(close)} of {len(placed)} pins: " + "; ".join(close[:3]))

    check_other_pins(signals, north, design["die"], checker)


def check_outline(design, floorplan, masters, settings, checker):
    text = settings["core_outline"].strip()
    if not text:
        return
    item = "core outline"
    try:
        width, height = (float(value) for value in tcl_list(text))
    except ValueError:
        checker.check(item, False, f"core_outline {{{text}}} is not a width and a height in um")
        return
    core = core_box(design, settings)
    height_of_row = row_height(design, masters)
    if core is None or not height_of_row:
        checker.check(item, False, "the layout has no rows of a known site")
        return

    # Rows reach every core edge but the columns' own, where a flush column may cut them short.
    x0, y0, x1, y1 = core
    rows = (min(row["x"] for row in design["rows"]), min(row["y"] for row in design["rows"]),
            max(row["x"] + row["count"] * row["step"] for row in design["rows"]),
            max(row["y"] for row in design["rows"]) + height_of_row)
    problems = []
    if abs(x1 - x0 - width) > EXACT_UM or abs(y1 - y0 - height) > EXACT_UM:
        problems.append(f"core {x1 - x0:.3f} x {y1 - y0:.3f} um")
    for edge, row_edge, core_edge, outward in (("west", rows[0], x0, -1), ("south", rows[1], y0, -1),
                                               ("east", rows[2], x1, 1), ("north", rows[3], y1, 1)):
        beyond = outward * (row_edge - core_edge)
        if beyond > EXACT_UM or (edge != settings["column_edge"] and beyond < -EXACT_UM):
            problems.append(f"rows end at {row_edge:.3f} um on the {edge}, the core at {core_edge:.3f} um")
    checker.check(item, not problems,
                  f"core {x1 - x0:.3f} x {y1 - y0:.3f} um as set, rows to its edges" if not problems
                  else "; ".join(problems) + f", settings {width:.3f} x {height:.3f} um")

    area, _, _ = areas(floorplan, masters)
    free = width * height - area["macro"]
    utilization = area["cell"] / free if free > 0 else float("inf")
    checker.check("outline utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.2f}% of the {width:.3f} x {height:.3f} um outline less macros "
                  f"(cells {area['cell']:.1f} um2, macros {area['macro']:.1f} um2), "
                  f"target {100 * TARGET_UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")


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
    parser.add_argument("--pins", required=True, help="core-side pin order, one port bit a line")
    parser.add_argument("--pending", help="open items; a row keyed by an item's key reports it as OPEN")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        sys.exit("FAIL setup: FLOW_HOME is not set, so the kit's LEF files cannot be found")
    settings = read_settings(args.settings)
    masters = read_lefs(tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
    design = read_def(args.def_file)

    checker = Checker(read_pending(args.pending))
    floorplan = read_def(args.floorplan)
    check_utilization(floorplan, design, masters, settings, checker)
    check_outline(design, floorplan, masters, settings, checker)
    check_macros(design, masters, settings, checker)
    check_straps(design, masters, checker)
    edge = settings["core_side_edge"]
    if edge == "north":
        check_north_pins(design, args.pins, settings, checker)
    elif edge == "west":
        check_pins(design, args.pins, checker)
    else:
        checker.check("core-side pins", False, f"core_side_edge {edge} has no check, only west and north")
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
