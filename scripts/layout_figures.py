#!/usr/bin/env python3
import argparse
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLASSES = ("scan input", "macro input", "flop data", "scan enable", "output port", "logic", "mixed", "no end")
POWER_CLASSES = ("hold cells", "clock tree", "flops", "macros", "fill, tap and tie", "spare cells", "logic")
LOGIC_LEVELS = 6

FLOP = re.compile(r"^(DFF|SDF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|TIE|DECAP)")
POINT = re.compile(r"\(([^)]*)\)|(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"layout_figures: {message}")


def parse_float(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# LEF

def read_lefs(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        master = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
            elif master and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: cannot read SIZE")
                sizes[master] = parse_float(words[1], f"{path}:{number}") * parse_float(words[3], f"{path}:{number}")
            elif master and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
                if words[1] == master:
                    master = None
                pin = None
    if not sizes:
        fail("no MACRO with a SIZE in the LEFs given")
    return sizes, directions


# DEF

def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"{path}: no {name} section")
    header, _, body = text[start + 1:end].partition(";")
    declared = re.fullmatch(rf"{name}\s+(\d+)\s*", header)
    if not declared:
        fail(f"{path}: cannot read '{header}'")
    declared = int(declared.group(1))
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    if len(statements) != declared:
        fail(f"{path}: {name} declares {declared} entries, {len(statements)} read")
    return statements


def route_length(route, path, net):
    """Manhattan length of the ROUTED and NEW wires of one net, in DEF units."""
    total = 0
    for segment in re.split(r"\bNEW\b", route):
        previous = keyword = None
        for group, word in POINT.findall(segment):
            if word:
                keyword = word
                continue
            fields = group.split()
            if keyword == "RECT":
                keyword = None
                continue
            if len(fields) not in (2, 3) or (previous is None and "*" in fields[:2]):
                fail(f"{path}: net {net}: cannot read point ({group})")
            x = previous[0] if fields[0] == "*" else int(fields[0])
            y = previous[1] if fields[1] == "*" else int(fields[1])
            if previous is not None and keyword != "VIRTUAL":
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous, keyword = (x, y), None
    return total


def read_def(path, directions):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    layout = {"path": path, "units": int(units.group(1)), "masters": {}, "ports": {},
              "drivers": {}, "loads": {}, "outputs": defaultdict(list), "routes": {}}

    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: cannot read component '{statement[:60]}'")
        layout["masters"][words[1].replace("\\", "")] = words[2]

    for statement in section(text, "PINS", path):
        found = re.match(r"-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if not found:
            fail(f"{path}: cannot read pin '{statement[:60]}'")
        layout["ports"][found.group(1).replace("\\", "")] = found.group(2)

    masters = layout["masters"]
    for statement in section(text, "NETS", path):
        head, _, rest = statement.partition("+")
        words = head.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}: cannot read net '{statement[:60]}'")
        net = words[1].replace("\\", "")
        driver, loads = None, []
        for instance, pin in CONNECTION.findall(words[2] if len(words) > 2 else ""):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                if pin not in layout["ports"]:
                    fail(f"{path}: net {net} names unknown port {pin}")
                end = ("PIN", pin)
                is_driver = layout["ports"][pin] == "INPUT"
            else:
                if instance not in masters:
                    fail(f"{path}: net {net} names unknown instance {instance}")
                direction = directions[masters[instance]].get(pin)
                if direction is None:
                    fail(f"{path}: no LEF direction for {masters[instance]} pin {pin}")
                end = (instance, pin)
                is_driver = direction == "OUTPUT"
                if is_driver:
                    layout["outputs"][instance].append(net)
            if is_driver:
                driver = end
            else:
                loads.append(end)
        layout["drivers"][net] = driver
        layout["loads"][net] = loads
        routed = re.search(r"\+\s+ROUTED\b(.*)", "+" + rest, re.S)
        layout["routes"][net] = routed.group(1) if routed else None
    return layout


# TIMING

def corner_folder(run, mode, corner):
    """A run's folder of the corner in this role: SS, or one name that starts SS_ such as SS_update."""
    folder = os.path.join(run, "timing", mode)
    if os.path.isdir(os.path.join(folder, corner)):
        return os.path.join(folder, corner)
    names = sorted(name for name in os.listdir(folder) if name.startswith(corner + "_")) if os.path.isdir(folder) else []
    if len(names) != 1:
        fail(f"{folder}: {len(names)} folders for corner {corner}, not one")
    return os.path.join(folder, names[0])


def read_hold(run):
    """Hold slack in ns of every endpoint, keyed by pin then by (mode, corner)."""
    slacks = defaultdict(dict)
    sinks = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(corner_folder(run, mode, corner), "sta.tsv")
            rows = 0
            arrivals = defaultdict(list)
            macro_arrival = False
            for number, line in enumerate(read_text(path).splitlines(), 1):
                fields = line.split("\t")
                if fields[0] == "slack" and fields[1] == "min":
                    if len(fields) != 7:
                        fail(f"{path}:{number}: cannot read slack row")
                    slacks[fields[5]][(mode, corner)] = parse_float(fields[4], f"{path}:{number}")
                    rows += 1
                elif fields[0] == "sink":
                    if len(fields) != 4:
                        fail(f"{path}:{number}: cannot read sink row")
                    arrivals[fields[1]].append(parse_float(fields[3], f"{path}:{number}") * 1000)
                elif fields[0] == "macro_pin" and len(fields) > 2:
                    macro_arrival = True
            if not rows:
                fail(f"{path}: no min slack rows")
            if not arrivals:
                fail(f"{path}: no sink rows")
            sinks[(mode, corner)] = (arrivals, macro_arrival)
    return slacks, sinks


# HOLD CELLS

def end_class(layout, instance, pin):
    if instance == "PIN":
        return "output port"
    master = layout["masters"][instance]
    if master.startswith("fakeregfile"):
        return "macro input"
    if pin == "SE":
        return "scan enable"
    if master.startswith("SDF") and pin == "SI":
        return "scan input"
    if FLOP.match(master) and pin == "D":
        return "flop data"
    return "logic"


def chain_ends(layout, start):
    ends, stack, seen = set(), [start], {start}
    while stack:
        cell = stack.pop()
        for net in layout["outputs"][cell]:
            for instance, pin in layout["loads"][net]:
                if instance.startswith("hold"):
                    if instance not in seen:
                        seen.add(instance)
                        stack.append(instance)
                else:
                    ends.add((instance, pin))
    return ends


def logic_endpoints(layout, instance, slacks):
    """Timing endpoints reached from a logic input through at most LOGIC_LEVELS combinational cells."""
    found, level, seen = set(), [instance], {instance}
    for _ in range(LOGIC_LEVELS):
        following = []
        for cell in level:
            for net in layout["outputs"][cell]:
                for load, pin in layout["loads"][net]:
                    if load == "PIN":
                        found.add(pin)
                    elif SEQUENTIAL.match(layout["masters"][load]) or f"{load}/{pin}" in slacks:
                        found.add(f"{load}/{pin}")
                    elif load not in seen:
                        seen.add(load)
                        following.append(load)
        level = following
    return found


def hold_figures(layout, slacks):
    cells = sorted(name for name in layout["masters"] if name.startswith("hold"))
    if not cells:
        fail(f"{layout['path']}: no instance named hold*")
    figures = {"cells": cells, "class": {}, "mixed": Counter(), "endpoints": {}, "unresolved": 0}
    for cell in cells:
        ends = chain_ends(layout, cell)
        classes = {end_class(layout, instance, pin) for instance, pin in ends}
        if not classes:
            figures["class"][cell] = "no end"
        elif len(classes) == 1:
            figures["class"][cell] = classes.pop()
        else:
            figures["class"][cell] = "mixed"
            figures["mixed"][" + ".join(sorted(classes))] += 1
        endpoints = set()
        for instance, pin in ends:
            if instance == "PIN":
                endpoints.add(pin)
            elif f"{instance}/{pin}" in slacks:
                endpoints.add(f"{instance}/{pin}")
            elif not SEQUENTIAL.match(layout["masters"][instance]):
                endpoints |= logic_endpoints(layout, instance, slacks)
        endpoints = {pin for pin in endpoints if pin in slacks}
        figures["unresolved"] += not endpoints and bool(ends)
        figures["endpoints"][cell] = endpoints
    return figures


# CLOCK TREE

def clock_tree(layout, port):
    nets = [net for net, driver in layout["drivers"].items() if driver == ("PIN", port)]
    if len(nets) != 1:
        fail(f"{layout['path']}: port {port} drives {len(nets)} nets")
    masters = layout["masters"]
    tree = {"buffers": Counter(), "gates": 0, "gated": set(), "leaves": Counter(), "depths": [], "macro_pins": 0,
            "other": Counter(), "cells": set(), "length": 0, "unrouted": 0}
    stack = [(nets[0], 0, None)]
    while stack:
        net, depth, parent = stack.pop()
        route = layout["routes"][net]
        if route is None:
            tree["unrouted"] += 1
        else:
            tree["length"] += route_length(route, layout["path"], net)
        for instance, pin in layout["loads"][net]:
            master = "port" if instance == "PIN" else masters[instance]
            if re.match(r"^(BUF|INV)", master) or (master.startswith("ICG") and pin == "CLK"):
                if master.startswith("ICG"):
                    tree["gates"] += 1
                    tree["gated"].add(instance)
                else:
                    tree["buffers"][master.split("_ASAP7")[0]] += 1
                tree["cells"].add(instance)
                for following in layout["outputs"][instance]:
                    stack.append((following, depth + 1, instance))
            elif FLOP.match(master) and pin == "CLK":
                tree["depths"].append(depth)
                tree["leaves"][parent] += 1
            elif master.startswith("fakeregfile") and pin in ("rclk", "wclk"):
                tree["macro_pins"] += 1
            else:
                tree["other"][f"{master}/{pin}"] += 1
    return tree


# POWER AND AREA

def power_class(name, master, clock_cells):
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith("spare_"):
        return "spare cells"
    if name in clock_cells:
        return "clock tree"
    if PHYSICAL.match(master) or name.startswith("PHY_EDGE") or name.startswith("TAP_"):
        return "fill, tap and tie"
    if master.startswith("fakeregfile"):
        return "macros"
    if FLOP.match(master):
        return "flops"
    return "logic"


def read_power(run, layout, clock_cells):
    path = os.path.join(run, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    total, leakage = defaultdict(float), defaultdict(float)
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot read row")
        name, master = fields[0], fields[1]
        if layout["masters"].get(name) != master:
            fail(f"{path}:{number}: {name} {master} is not in {layout['path']} as such")
        seen.add(name)
        group = power_class(name, master, clock_cells)
        total[group] += parse_float(fields[5], f"{path}:{number}") * 1000
        leakage[group] += parse_float(fields[4], f"{path}:{number}") * 1000
    missing = len(layout["masters"]) - len(seen)
    if missing:
        fail(f"{path}: {missing} instances of {layout['path']} have no power row")
    return total, leakage


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        figures = json.loads(read_text(path))["figures"]
        return {key: figures[key] for key in ("cell_area_um2", "power_mw")}
    except (KeyError, ValueError) as error:
        fail(f"{path}: cannot read figure {error}")


# REPORT

def table(header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def ps(value):
    return f"{value * 1000:+.1f}"


def case_figures(label, def_path, run, sizes, directions):
    layout = read_def(def_path, directions)
    missing = sorted({master for master in layout["masters"].values() if master not in sizes})
    if missing:
        fail(f"no LEF SIZE for {', '.join(missing[:5])}")
    slacks, sinks = read_hold(run)
    hold = hold_figures(layout, slacks)
    trees = {port: clock_tree(layout, port) for port in ("clk", "cfg_clk")}
    clock_cells = trees["clk"]["cells"] | trees["cfg_clk"]["cells"]
    power, leakage = read_power(run, layout, clock_cells)
    area = defaultdict(float)
    for name, master in layout["masters"].items():
        group = power_class(name, master, clock_cells)
        area[group] += sizes[master]
        if group == "fill, tap and tie" and master.startswith("TIE"):
            area["tie"] += sizes[master]
    return {"label": label, "def": def_path, "run": run, "layout": layout, "sizes": sizes, "slacks": slacks,
            "sinks": sinks, "hold": hold, "trees": trees, "power": power, "leakage": leakage, "area": area,
            "report": read_report(run)}


def hold_section(cases):
    text = [heading("Hold cells", "-")]
    labels = [case["label"] for case in cases]
    rows = [["layout"] + [case["def"] for case in cases], ["sign-off run"] + [case["run"] for case in cases]]
    rows.append(["hold cells"] + [len(case["hold"]["cells"]) for case in cases])
    rows.append(["area, um2"] + [f"{sum(case['sizes'][case['layout']['masters'][cell]] for cell in case['hold']['cells']):.1f}"
                                 for case in cases])
    masters = [Counter(case["layout"]["masters"][cell] for cell in case["hold"]["cells"]) for case in cases]
    for master in sorted(set().union(*masters)):
        rows.append([master] + [count[master] for count in masters])
    classes = [Counter(case["hold"]["class"].values()) for case in cases]
    for group in CLASSES:
        rows.append([f"ending on {group}"] + [count[group] for count in classes])
    rows.append(["with no timed endpoint"] + [case["hold"]["unresolved"] for case in cases])
    text.append(table(["figure"] + labels, rows))
    for case in cases:
        if case["hold"]["mixed"]:
            text.append(f"Mixed chains of {case['label']}:\n")
            text.append(table(["classes reached", "hold cells"], sorted(case["hold"]["mixed"].items())))
    return "\n".join(text)


def demand_section(case):
    hold, slacks = case["hold"], case["slacks"]
    keys = [(mode, corner) for mode in MODES for corner in CORNERS]
    binding = defaultdict(Counter)
    binding_slack = defaultdict(list)
    worst = defaultdict(dict)
    for cell in hold["cells"]:
        group, endpoints = hold["class"][cell], hold["endpoints"][cell]
        if not endpoints:
            continue
        per_key = {key: min(slacks[pin].get(key, float("inf")) for pin in endpoints) for key in keys}
        smallest = min(per_key.values())
        tied = [key for key in keys if per_key[key] == smallest]
        modes = {mode for mode, _ in tied}
        corners = {corner for _, corner in tied}
        mode = modes.pop() if len(modes) == 1 else "both"
        corner = corners.pop() if len(corners) == 1 else "tied"
        binding[group][f"{mode} {corner}"] += 1
        binding_slack[group].append(smallest)
        for key in keys:
            worst[group][key] = min(worst[group].get(key, float("inf")), per_key[key])

    text = [heading(f"Hold demand of {case['label']}", "-")]
    text.append("Binding mode and corner of each hold cell, the smallest hold slack over the endpoints "
                "its chain leads to. A mode of both means func and shift gave the same slack. "
                f"Cells with no timed endpoint ({hold['unresolved']}) are left out.\n")
    columns = sorted({column for count in binding.values() for column in count})
    groups = [group for group in CLASSES if binding[group]]
    text.append(table(["class"] + columns + ["binding min, ps", "binding median, ps"],
                      [[group] + [binding[group][column] for column in columns]
                       + [ps(min(binding_slack[group])), ps(statistics.median(binding_slack[group]))]
                       for group in groups]))
    text.append("Worst hold slack in ps over the endpoints of each class:\n")
    text.append(table(["class"] + [f"{mode} {corner}" for mode, corner in keys],
                      [[group] + [ps(worst[group][key]) if worst[group][key] < float("inf") else "untimed"
                                  for key in keys] for group in groups]))
    return "\n".join(text)


def clock_section(cases):
    text = [heading("Clock trees", "-")]
    labels = [case["label"] for case in cases]
    for port in ("clk", "cfg_clk"):
        trees = [case["trees"][port] for case in cases]
        rows = []
        for master in sorted(set().union(*(tree["buffers"] for tree in trees))):
            rows.append([f"{master} in tree"] + [tree["buffers"][master] for tree in trees])
        rows.append(["clock gates"] + [tree["gates"] for tree in trees])
        for kind in ("buffers", "gates"):
            leaves = [{cell: count for cell, count in tree["leaves"].items() if (cell in tree["gated"]) == (kind == "gates")}
                      for tree in trees]
            rows.append([f"leaf {kind}, driving flops"] + [len(leaf) for leaf in leaves])
            rows.append([f"mean flop fanout of leaf {kind}"]
                        + [f"{sum(leaf.values()) / len(leaf):.1f}" if leaf else "-" for leaf in leaves])
        rows.append(["flop sinks"] + [len(tree["depths"]) for tree in trees])
        rows.append(["macro clock pins"] + [tree["macro_pins"] for tree in trees])
        rows.append(["depth to flops, min / mean / max"]
                    + [f"{min(tree['depths'])} / {statistics.mean(tree['depths']):.2f} / {max(tree['depths'])}"
                       for tree in trees])
        rows.append(["routed wire, um"] + [f"{tree['length'] / case['layout']['units']:.1f}"
                                           for tree, case in zip(trees, cases)])
        rows.append(["unrouted tree nets"] + [tree["unrouted"] for tree in trees])
        for case, tree in zip(cases, trees):
            for load, count in sorted(tree["other"].items()):
                rows.append([f"other load {load}"] + [count if other is case else "" for other in cases])
        for corner in ("SS", "FF"):
            values = [case["sinks"][("func", corner)][0][port] for case in cases]
            rows.append([f"insertion at {corner}, sinks"] + [len(value) for value in values])
            rows.append([f"insertion at {corner}, min / mean / max ps"]
                        + [f"{min(value):.1f} / {statistics.mean(value):.1f} / {max(value):.1f}" for value in values])
        text.append(heading(f"Clock {port}", "^"))
        text.append(table(["figure"] + labels, rows))
    if not any(case["sinks"][("func", "SS")][1] for case in cases):
        text.append("The macro_pin rows of sta.tsv carry no arrival, so no macro insertion is given.\n")
    return "\n".join(text)


def power_section(cases):
    text = [heading("Power and area by class", "-")]
    header = ["class"]
    for case in cases:
        header += [f"{case['label']} total, mW", f"{case['label']} leakage, mW", f"{case['label']} area, um2"]
    rows = []
    for group in POWER_CLASSES:
        row = [group]
        for case in cases:
            row += [f"{case['power'][group]:.3f}", f"{case['leakage'][group]:.4f}", f"{case['area'][group]:.1f}"]
        rows.append(row)
    cells = [group for group in POWER_CLASSES if group != "macros"]
    for title, chosen in (("standard cells", cells), ("all", POWER_CLASSES)):
        row = [title]
        for case in cases:
            row += [f"{sum(case['power'][g] for g in chosen):.3f}", f"{sum(case['leakage'][g] for g in chosen):.4f}",
                    f"{sum(case['area'][g] for g in chosen):.1f}"]
        rows.append(row)
    row = ["standard cells less fill and taps"]
    for case in cases:
        area = case["area"]
        row += ["", "", f"{sum(area[g] for g in cells) - area['fill, tap and tie'] + area['tie']:.1f}"]
    rows.append(row)
    text.append(table(header, rows))
    text.append("Tie cells are counted with fill and taps in the class rows, and kept in the last row "
                "to compare with the cell_area_um2 of report.json.\n")
    text.append("Figures of the sign-off runs' report.json:\n")
    text.append(table(["figure"] + [case["label"] for case in cases],
                      [[key] + [case["report"][key] for case in cases] for key in ("cell_area_um2", "power_mw")]))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Hold, clock tree, power and area figures of routed layouts")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="routed DEF")
    parser.add_argument("--run", dest="runs", action="append", default=[], help="sign-off run folder")
    parser.add_argument("--label", dest="labels", action="append", default=[], help="column label")
    parser.add_argument("--case", nargs=3, action="append", default=[], metavar=("LABEL", "DEF", "RUN"))
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--max-hold-cells", type=int, help="fail if a layout holds more hold cells")
    args = parser.parse_args()

    if not (len(args.defs) == len(args.runs) == len(args.labels)):
        fail("give --def, --run and --label the same number of times")
    groups = args.case + list(zip(args.labels, args.defs, args.runs))
    if not groups:
        fail("no layout given")

    sizes, directions = read_lefs(args.lef)
    cases = [case_figures(label, def_path, run, sizes, directions) for label, def_path, run in groups]

    report = [heading("Layout figures", "=")]
    report.append(hold_section(cases))
    report += [demand_section(case) for case in cases]
    report.append(clock_section(cases))
    report.append(power_section(cases))
    text = "\n".join(report)
    print(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)

    if args.max_hold_cells is not None:
        over = False
        for case in cases:
            count = len(case["hold"]["cells"])
            verdict = "PASS" if count <= args.max_hold_cells else "FAIL"
            over |= verdict == "FAIL"
            print(f"{verdict} hold cells of {case['label']}: {count}, at most {args.max_hold_cells}")
        if over:
            sys.exit(1)


if __name__ == "__main__":
    main()
