#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
UNIT = re.compile(r"^(u_[a-z]+|gen_table|s[0-9]_[a-z]+|rsp_[a-z_]+)")


def read_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = []
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--margin", type=float, default=2.16, help="die edge to core edge, um")
    args = parser.parse_args()

    sizes = read_sizes()
    die, cells = read_def(args.def_file)
    core = (die[0] + args.margin, die[1] + args.margin, die[2] - args.margin, die[3] - args.margin)

    # COLUMNS
    macros = [cell for cell in cells if cell[1].startswith("fakeregfile")]
    columns = defaultdict(list)
    for name, master, x, y, orient in macros:
        columns[round(x, 3)].append((name, master, y, orient))
    spans = []
    for x in sorted(columns):
        width, _ = sizes[columns[x][0][1]]
        bottom = min(y for _, _, y, _ in columns[x])
        top = max(y + sizes[master][1] for _, master, y, _ in columns[x])
        faces = "west" if columns[x][0][3] in ("N", "FS") else "east"
        spans.append((x, x + width, bottom, top, faces, len(columns[x])))

    # REGIONS
    # A region is the strip between two columns, or between a column and the core edge, full height,
    # plus the strips under and over the columns that end short of the core edge.
    regions = []
    left = core[0]
    for x0, x1, bottom, top, faces, count in spans:
        if x0 - left > 0.01:
            regions.append((f"x {left:.2f}-{x0:.2f}", left, x0, core[1], core[3]))
        regions.append((f"under column at x {x0:.2f}", x0, x1, core[1], bottom))
        if core[3] - top > 0.01:
            regions.append((f"over column at x {x0:.2f}", x0, x1, top, core[3]))
        left = x1
    if core[2] - left > 0.01:
        regions.append((f"x {left:.2f}-{core[2]:.2f}", left, core[2], core[1], core[3]))

    area = defaultdict(float)
    count = defaultdict(int)
    unit_area = defaultdict(lambda: defaultdict(float))
    missing = set()
    for name, master, x, y, orient in cells:
        if master.startswith("fakeregfile") or SKIPPED.match(master) or name.startswith("PHY_EDGE"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        for label, x0, x1, y0, y1 in regions:
            if x0 <= cx < x1 and y0 <= cy < y1:
                area[label] += width * height
                count[label] += 1
                unit = UNIT.match(name)
                unit_area[label][unit.group(1) if unit else "unnamed"] += width * height
                break
        else:
            area["outside"] += width * height
            count["outside"] += 1
    if missing:
        sys.exit(f"no size for masters: {sorted(missing)[:10]}")

    print(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}")
    for x0, x1, bottom, top, faces, number in spans:
        print(f"column x {x0:.2f}-{x1:.2f} macros {number} y {bottom:.2f}-{top:.2f} pins face {faces}")
    total = sum(area.values())
    print(f"{'region':34} {'width':>7} {'height':>7} {'cells':>6} {'area':>8} {'share':>6} {'density':>8}")
    for label, x0, x1, y0, y1 in regions + [("outside", 0, 0, 0, 0)]:
        if label == "outside" and not count[label]:
            continue
        room = (x1 - x0) * (y1 - y0)
        density = f"{100 * area[label] / room:7.1f}%" if room > 0 else "       -"
        print(f"{label:34} {x1 - x0:7.2f} {y1 - y0:7.2f} {count[label]:6d} {area[label]:8.1f} "
              f"{100 * area[label] / total:5.1f}% {density}")
        named = sorted(unit_area[label].items(), key=lambda item: -item[1])
        print("    " + ", ".join(f"{unit} {value:.0f}" for unit, value in named[:8]))
    print(f"total cells {sum(count.values())} area {total:.1f}")


if __name__ == "__main__":
    main()
