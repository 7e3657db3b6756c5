#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SETTINGS = ["spare_prefix", "spare_mix", "spare_tie_high", "spare_tie_low", "spare_flop", "spare_flop_count",
            "cell_lefs"]
# Output pins of the kit's cells, as the netlist names them.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
SHOWN = 5


class Malformed(Exception):
    pass


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f"puts [join [list {name} {{*}}${name}]]\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return {words[0]: words[1:] for words in (line.split() for line in result.stdout.splitlines()) if words}


def cluster_contents(settings):
    """Kind and index of each cell of one cluster, with its master."""
    contents = {}
    mix = settings["spare_mix"]
    for kind, master, count in zip(mix[0::3], mix[1::3], mix[2::3]):
        for index in range(int(count)):
            contents[f"{kind}_{index}"] = master
    contents["tiehi_0"] = settings["spare_tie_high"][0]
    contents["tielo_0"] = settings["spare_tie_low"][0]
    for index in range(int(settings["spare_flop_count"][0])):
        contents[f"flop_{index}"] = settings["spare_flop"][0]
    return contents


def read_pins(lef_files, masters):
    """Signal pins of the given masters by direction."""
    pins = {master: {"INPUT": [], "OUTPUT": []} for master in masters}
    for path in lef_files:
        macro = pin = direction = use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in pins else None
            elif macro and words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif macro and pin and words[0] == "DIRECTION":
                direction = words[1]
            elif macro and pin and words[0] == "USE":
                use = words[1]
            elif macro and pin and words[:2] == ["END", pin]:
                if use == "SIGNAL" and direction in ("INPUT", "OUTPUT"):
                    pins[macro][direction].append(pin)
                pin = None
    missing = [master for master, found in pins.items() if not found["OUTPUT"]]
    if missing:
        raise Malformed(f"no LEF view with output pins for {missing}")
    return pins


# DEF
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(lines, section, start):
    """Statements of a DEF section, each joined from its lines, with the line it starts on."""
    text = []
    first = start
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith(f"END {section}"):
            if text:
                raise Malformed(f"line {first + 1}: statement without ';' at the end of {section}")
            return
        if not line:
            continue
        if not text:
            first = number
        text.append(line)
        if line.endswith(";"):
            yield first + 1, " ".join(text)[:-1].strip()
            text = []
    raise Malformed(f"{section} has no end")


def read_def(path):
    lines = Path(path).read_text().splitlines()
    components = {}
    nets = {}
    units = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            for line_number, statement in statements(lines, "COMPONENTS", number + 1):
                found = COMPONENT.match(statement)
                placed = PLACEMENT.search(statement)
                if not found or not placed:
                    raise Malformed(f"{path} line {line_number}: component not read: {statement[:80]}")
                components[found.group(1)] = (found.group(2), placed.group(1), int(placed.group(2)),
                                              int(placed.group(3)), placed.group(4))
            if len(components) != int(words[1]):
                raise Malformed(f"{path}: {len(components)} components read, the header gives {words[1]}")
        elif words[:1] == ["NETS"]:
            for line_number, statement in statements(lines, "NETS", number + 1):
                if not statement.startswith("- "):
                    raise Malformed(f"{path} line {line_number}: net not read: {statement[:80]}")
                name, _, rest = statement[2:].strip().partition(" ")
                pins_text = rest.split("+", 1)[0]
                pins = CONNECTION.findall(pins_text)
                if CONNECTION.sub("", pins_text).strip():
                    raise Malformed(f"{path} line {line_number}: connections of net {name} not read: "
                                    f"{pins_text.strip()[:80]}")
                nets[name] = pins
            if len(nets) != int(words[1]):
                raise Malformed(f"{path}: {len(nets)} nets read, the header gives {words[1]}")
    if units is None or not components or not nets:
        raise Malformed(f"{path}: units, components or nets missing")
    return units, components, nets


# RECORD
def record(args):
    settings = read_settings(args.settings)
    contents = cluster_contents(settings)
    prefix = settings["spare_prefix"][0]
    name_pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_([a-z0-9]+_\d+)$")
    problems = []
    try:
        pins = read_pins(settings["cell_lefs"], set(contents.values()))
        units, components, nets = read_def(args.def_file)
        reference = read_def(args.reference)[1] if args.reference else None
    except (Malformed, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # CLUSTERS
    clusters = defaultdict(dict)
    for name in components:
        found = name_pattern.match(name)
        if found:
            clusters[int(found.group(1))][found.group(2)] = name
    expected = max(clusters) + 1 if clusters else 0
    if reference is not None:
        expected = max(expected, len({name_pattern.match(name).group(1) for name in reference
                                      if name_pattern.match(name)}))
    if not clusters:
        problems.append(f"no spare cells named {prefix}<cluster>_<kind>_<index> in {args.def_file}")
    for cluster in range(expected):
        cells = clusters.get(cluster, {})
        if not cells:
            problems.append(f"cluster {cluster} has no cells")
            continue
        for member, master in contents.items():
            if member not in cells:
                problems.append(f"cluster {cluster} lacks {prefix}{cluster}_{member}")
            elif components[cells[member]][0] != master:
                problems.append(f"{cells[member]} is a {components[cells[member]][0]}, not a {master}")
        for member in sorted(set(cells) - set(contents)):
            problems.append(f"{cells[member]} is not in the cluster mix")

    # CONNECTIONS
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    unplaced = sorted({instance for connections in nets.values() for instance, _ in connections
                       if instance != "PIN" and instance not in components})
    if unplaced:
        problems.append(f"nets name {len(unplaced)} instances that are not placed: {unplaced[:SHOWN]}")

    def other_pins(instance, pin):
        net = net_of.get((instance, pin))
        return net, [item for item in nets.get(net, []) if item != (instance, pin)]

    # Hold repair put buffers on some scan paths, so a spare flop may reach the next scan input through them.
    def scan_only(net, depth=0):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    continue
                return False
            if pin == "SI" or pin in OUTPUT_PINS:
                continue
            master = components.get(instance, ("",))[0]
            if BUFFER.match(master) and pin == "A" and depth < 8:
                if scan_only(net_of.get((instance, "Y")), depth + 1):
                    continue
            return False
        return True

    def is_own_spare(item, cluster):
        found = name_pattern.match(item[0])
        return bool(found) and int(found.group(1)) == cluster

    rows = []
    used_rows = []
    totals = [0, 0]
    for cluster in range(expected):
        cells = clusters.get(cluster, {})
        if not cells:
            continue
        ties = {other_pins(cells[member], pins[components[cells[member]][0]]["OUTPUT"][0])[0]
                for member in ("tiehi_0", "tielo_0") if member in cells}
        ties.discard(None)
        used = []
        for member in sorted(cells, key=lambda item: (item.rsplit("_", 1)[0], int(item.rsplit("_", 1)[1]))):
            name = cells[member]
            master = components[name][0]
            if master not in pins:
                continue
            notes = []
            kind = member.rsplit("_", 1)[0]
            for pin in pins[master]["OUTPUT"]:
                net, loads = other_pins(name, pin)
                if kind == "flop" and scan_only(net):
                    loads = []
                elif kind in ("tiehi", "tielo"):
                    loads = [item for item in loads if not is_own_spare(item, cluster)]
                if loads:
                    notes.append(f"{pin} drives {len(loads)} pin{'s' if len(loads) > 1 else ''} on {net}")
            for pin in pins[master]["INPUT"]:
                if kind == "flop" and pin != "D":
                    continue
                net = net_of.get((name, pin))
                if net is None:
                    notes.append(f"{pin} open")
                elif net not in ties:
                    notes.append(f"{pin} on {net}")
            if notes:
                used.append(member)
                used_rows.append((name, master, "; ".join(notes)))
        placed = [components[name] for name in cells.values()]
        x = min(item[2] for item in placed) / units
        y = min(item[3] for item in placed) / units
        rows.append((str(cluster), f"{x:.3f}, {y:.3f}", str(len(used)), str(len(cells) - len(used)),
                     " ".join(used) or "none"))
        totals[0] += len(used)
        totals[1] += len(cells) - len(used)

    # METAL ONLY
    if reference is not None:
        added = sorted(set(components) - set(reference))
        removed = sorted(set(reference) - set(components))
        common = set(components) & set(reference)
        resized = sorted(name for name in common if components[name][0] != reference[name][0])
        moved = sorted(name for name in common if components[name][1:] != reference[name][1:])
        for label, names in (("added", added), ("removed", removed), ("resized or changed", resized),
                             ("moved", moved)):
            if names:
                problems.append(f"{len(names)} cells {label} against {args.reference}: {names[:SHOWN]}")

    # TABLES
    def table(header, body):
        widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
        return lines + [rule]

    title = f"Spare cells of {args.def_file}"
    lines = [title, "=" * len(title), ""]
    lines.append(f"{expected} clusters, {totals[0]} spare cells used and {totals[1]} left. A cell is used when an "
                 "output drives anything but its own cluster's spares (the next scan input for a flop), or an "
                 "input is off its cluster's ties. The location is the lower-left corner of the cluster in um.")
    lines.append("")
    lines += table(("Cluster", "Location", "Used", "Left", "Cells used"), rows)
    if used_rows:
        lines += ["", "Cells in use", "------------", ""]
        lines += table(("Cell", "Master", "Connections"), used_rows)
    if reference is not None and not any("against" in problem for problem in problems):
        lines += ["", f"Every cell has the master, place and orientation that it has in {args.reference}."]
    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"FAIL {len(problems)} problems" if problems else
                 f"PASS {expected} clusters whole, {totals[0]} spare cells used, {totals[1]} left")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print("\n".join(lines[4:]))
    return 1 if problems else 0


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
WIRE = re.compile(r"^\s*wire\s+(\\\S+|\w+)\s*$")


def clean(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def strip_netlist(args):
    """Leave out the spare cells that drive nothing, keep every spare in use."""
    text = Path(args.netlist).read_text()
    pattern = re.compile(rf"^{re.escape(args.prefix)}\d+_[a-z0-9]+_\d+$")
    chunks = re.split(r";[ \t]*\n", text)
    instances = {}
    for number, chunk in enumerate(chunks):
        found = INSTANCE.match(chunk)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            pins = {pin: clean(net) for pin, net in PIN.findall(found.group(3))}
            instances[clean(found.group(2))] = (number, found.group(1), pins)
    spares = {name for name in instances if pattern.match(name)}
    if not spares:
        print(f"FAIL no spare cells named {args.prefix}* in {args.netlist}")
        return 1

    # Nets read by anything other than instance pins: ports and assignments.
    other_reads = set()
    for chunk in chunks:
        words = chunk.split()
        if words[:1] in (["output"], ["assign"]):
            other_reads.update(clean(word) for word in re.findall(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?", chunk))

    # A spare flop that feeds only the next scan input, maybe through hold buffers, counts as unread,
    # because scan_en = 0 leaves that input unread. Its output is tied low where it was read.
    def scan_only(net, readers, depth=0):
        for name, pin in readers[net]:
            _, master, pins = instances[name]
            if pin == "SI":
                continue
            if BUFFER.match(master) and pin == "A" and depth < 8 and pins.get("Y") not in other_reads \
                    and scan_only(pins.get("Y"), readers, depth + 1):
                continue
            return False
        return True

    removed = set()
    tied = set()
    changed = True
    while changed:
        changed = False
        readers = defaultdict(list)
        for name, (_, _, pins) in instances.items():
            if name in removed:
                continue
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and net:
                    readers[net].append((name, pin))
        for name in sorted(spares - removed):
            pins = instances[name][2]
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS and net]
            if any(net in other_reads for net in outputs):
                continue
            scan = "SI" in pins
            if scan and all(scan_only(net, readers) for net in outputs):
                tied.update(outputs)
            elif any(readers[net] for net in outputs):
                continue
            removed.add(name)
            changed = True

    # Drop the cells, tie the scan inputs that a dropped flop fed, and drop the wires left unused.
    kept_chunks = []
    used_nets = set(other_reads)
    for name, (_, _, pins) in instances.items():
        if name not in removed:
            used_nets.update(pins.values())
    used_nets -= tied
    freed = tied | {net for name in removed for net in instances[name][2].values()}
    dropped = {instances[name][0] for name in removed}
    for number, chunk in enumerate(chunks):
        if number in dropped:
            continue
        wire = WIRE.match(chunk)
        if wire and clean(wire.group(1)) in freed - used_nets:
            continue
        for net in tied:
            chunk = re.sub(rf"\(\s*{re.escape(net)}\s*\)", "(1'b0)", chunk)
        kept_chunks.append(chunk)
    Path(args.out).write_text(";\n".join(kept_chunks))

    kept = sorted(spares - removed)
    print(f"{len(spares)} spare cells: {len(kept)} in use kept, {len(removed)} left out, "
          f"the outputs of {len(tied)} spare flops tied low")
    for name in kept:
        print(f"  kept {name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout, and a netlist without the unused ones")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("record", help="spare cells used and left, by cluster, from a DEF")
    command.add_argument("def_file")
    command.add_argument("--settings", default="flow/settings.tcl")
    command.add_argument("--reference", help="released DEF: every cell must keep its master and place")
    command.add_argument("--out", help="table in reStructuredText")
    command.set_defaults(run=record)
    command = commands.add_parser("netlist", help="copy of a netlist without the spare cells that drive nothing")
    command.add_argument("netlist")
    command.add_argument("--out", required=True)
    command.add_argument("--prefix", default="spare_")
    command.set_defaults(run=strip_netlist)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
