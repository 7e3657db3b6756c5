#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import CORE_SIDE_PORTS, EXACT_UM, STRAP_LAYER, pin_shape, special_shapes, strap_clearance, strap_pairs

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\b")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"FAIL compare_pins: {message}")


def read_pins(path):
    """Each pin of a DEF's PINS section as (name, the text of its statement with spacing normalized)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = None
    start = end = None
    for number, line in enumerate(lines):
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", line)
        if match:
            units = int(match.group(1))
        if re.match(r"^PINS\s+(\d+)\s*;", line):
            start = number
            declared = int(line.split()[1])
        if start is not None and line.startswith("END PINS"):
            end = number
            break
    if units is None or start is None or end is None:
        fail(f"{path} has no UNITS line or no complete PINS section")
    pins = {}
    name = None
    for number in range(start + 1, end):
        text = lines[number].strip()
        if not text:
            continue
        match = PIN_START.match(lines[number])
        if match:
            name = match.group(1)
            if name in pins:
                fail(f"{path}:{number + 1}: pin {name} appears twice")
            pins[name] = []
        elif name is None or not text.startswith("+"):
            fail(f"{path}:{number + 1}: cannot read '{text}'")
        pins[name].append(" ".join(text.split()))
    if len(pins) != declared:
        fail(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    for name, statement in pins.items():
        if not statement[-1].endswith(";"):
            fail(f"{path}: pin {name} does not end with ';'")
    return units, {name: " ".join(statement) for name, statement in pins.items()}


def south_positions(path, layer):
    units, pins = read_pins(path)
    rows = []
    for name, statement in sorted(pins.items()):
        if f"+ LAYER {layer} " not in statement or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        points = POINT.findall(statement)
        if len(points) != 3:
            fail(f"{path}: pin {name} has {len(points)} points, not a shape and a location")
        (x0, y0), (x1, y1), (x, y) = [(int(a), int(b)) for a, b in points]
        status = "FIXED" if "+ FIXED" in statement else "PLACED" if "+ PLACED" in statement else None
        if status is None or not statement.endswith(" N ;"):
            fail(f"{path}: pin {name} is neither placed nor fixed in orientation N")
        rows.append(f"{name} {layer} {(x + (x0 + x1) / 2) / units:.3f} {(y + (y0 + y1) / 2) / units:.3f} "
                    f"{(x1 - x0) / units:.3f} {(y1 - y0) / units:.3f} {status}")
    if not rows:
        fail(f"{path}: no pin on {layer}")
    return rows


def compare(reference, result):
    _, wanted = read_pins(reference)
    _, found = read_pins(result)
    differences = []
    for name in sorted(set(wanted) | set(found)):
        if name not in found:
            differences.append(f"{name}: missing from {result}")
        elif name not in wanted:
            differences.append(f"{name}: not in {reference}")
        elif wanted[name] != found[name]:
            differences.append(f"{name}: {found[name]} where the reference has {wanted[name]}")
    order = [name for name in wanted if name in found]
    if not differences and order != [name for name in found if name in wanted]:
        differences.append("the pins stand in another order")
    for line in differences[:20]:
        print(f"  {line}")
    if differences:
        print(f"FAIL pins: {len(differences)} of {len(wanted)} pins differ from {reference}")
        return 1
    print(f"PASS pins: all {len(wanted)} pins of {result} equal those of {reference}, shape, layer, place and status")
    return 0


def read_layout(path, units):
    """Die area, the heights at which rows start and the special-net wire shapes of a DEF, in um. The
    shapes are None with a reason when SPECIALNETS is missing or cannot be read."""
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    rows = sorted({int(row.group(1)) / units for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s", text, re.M)})
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    shapes, error = None, "no SPECIALNETS section"
    if special:
        try:
            shapes, error = special_shapes(special.group(1), units), None
        except (ValueError, IndexError) as reason:
            error = f"SPECIALNETS not read at {reason}"
    return tuple(int(value) / units for value in die.groups()), rows, shapes, error


def order(edge, layer, pin_file, layout, clearance):
    units, pins = read_pins(layout)
    die, rows, shapes, special_error = read_layout(layout, units)
    try:
        with open(pin_file) as handle:
            listed = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {pin_file}: {error}")
    signals = {name: statement for name, statement in pins.items()
               if "+ USE POWER" not in statement and "+ USE GROUND" not in statement}
    results = []

    def report(item, ok, detail):
        results.append(bool(ok))
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")

    unlisted = sorted(name for name in signals if CORE_SIDE_PORTS.match(name) and name not in listed)
    unknown = [name for name in listed if name not in signals]
    twice = sorted({name for name in listed if listed.count(name) > 1})
    complete = listed and not unlisted and not unknown and not twice
    report(f"{edge} pin list", complete,
           f"{len(listed)} bits, every core-side port among them" if complete
           else f"{len(listed)} bits, ports not listed {unlisted[:4]}, no such port {unknown[:4]}, listed twice {twice[:4]}")

    # SHAPES
    boxes = {}
    layers = {}
    unread = []
    for name in listed:
        if name not in signals:
            continue
        words = signals[name].replace("(", " ( ").replace(")", " ) ").split()
        try:
            layers[name], box = pin_shape(words)
        except (ValueError, IndexError) as error:
            unread.append(f"{name} ({error})")
            continue
        boxes[name] = tuple(value / units for value in box)

    side = {"west": 0, "south": 1, "east": 2, "north": 3}[edge]
    off = [f"{name} at {box[side]:.3f} um" for name, box in boxes.items() if abs(box[side] - die[side]) > EXACT_UM]
    on_edge = not unknown and not unread and not off and boxes
    report(f"{edge} pins on the {edge} edge", on_edge,
           f"{len(boxes)} pins touching the die's {edge} edge at {die[side]:.3f} um" if on_edge
           else f"{len(unknown)} missing, {len(unread)} unread {unread[:2]}, {len(off)} elsewhere {off[:4]}")

    other = [f"{name} {layers[name]}" for name in boxes if layers[name] != layer]
    report(f"{edge} pin layer", boxes and not other,
           f"all {len(boxes)} on {layer}" if not other else f"{len(other)} not on {layer}: {other[:4]}")

    # ORDER
    # West to east along the north and south edges, north to south along the west and east ones.
    along = 0 if edge in ("north", "south") else 1
    sign = 1 if along == 0 else -1
    centres = [(name, (boxes[name][along] + boxes[name][along + 2]) / 2) for name in listed if name in boxes]
    back = [f"{name} at {position:.3f} um after {previous} at {previous_position:.3f} um"
            for (previous, previous_position), (name, position) in zip(centres, centres[1:])
            if sign * (position - previous_position) <= 0]
    ordered = centres and not back and len(centres) == len(listed)
    direction = "west to east" if along == 0 else "north to south"
    report(f"{edge} pin order", ordered,
           f"{direction} as listed, {centres[0][0]} at {centres[0][1]:.3f} um to {centres[-1][0]} at {centres[-1][1]:.3f} um"
           if ordered else f"{len(back)} out of order: {'; '.join(back[:3])}" if back
           else f"{len(centres)} of {len(listed)} listed pins placed")

    # STRAPS
    # The straps run north to south, so only the tracks of north and south pins can lie on one. A strap
    # counts when it reaches the row next to the edge.
    item = f"{edge} pins clear of the straps"
    if along == 1:
        print(f"INFO {item}: not checked, the {STRAP_LAYER} straps cross the {edge}-edge tracks")
    elif shapes is None:
        report(item, False, special_error)
    elif len(rows) < 2 or not boxes:
        report(item, False, f"rows at {len(rows)} heights and {len(boxes)} placed pins, too few to place the straps")
    else:
        band = (rows[-1], die[3]) if edge == "north" else (die[1], rows[0] + min(b - a for a, b in zip(rows, rows[1:])))
        pairs = strap_pairs(shapes, STRAP_LAYER, band)
        if not pairs:
            report(item, False, f"no {STRAP_LAYER} strap of VDD or VSS reaches the {edge} row")
        else:
            close = []
            least = None
            for name, box in boxes.items():
                distance, pair, overlap = strap_clearance(box, pairs)
                least = distance if least is None else min(least, distance)
                if overlap or distance < clearance - 1e-6:
                    close.append(f"{name} at {(box[0] + box[2]) / 2:.3f} um, {distance:.3f} um from the pair at "
                                 f"{pair[0]:.3f} to {pair[1]:.3f} um")
            report(item, not close,
                   f"{len(boxes)} pins, the nearest {least:.3f} um from one of {len(pairs)} {STRAP_LAYER} strap pairs, "
                   f"clearance {clearance:.3f} um" if not close else f"{len(close)} of {len(boxes)} pins: " + "; ".join(close[:3]))

    failed = results.count(False)
    if failed:
        print(f"FAILED: {failed} of {len(results)} checks of the {edge} pins of {layout}")
        return 1
    print(f"PASSED: the {edge} pins of {layout} as listed in {pin_file}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Pins of a layout against a reference DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    positions = commands.add_parser("positions", help="the reference's pins on one layer, for the floorplan")
    positions.add_argument("--layer", required=True)
    positions.add_argument("reference")
    check = commands.add_parser("check", help="every pin of a layout against the reference")
    check.add_argument("reference")
    check.add_argument("result")
    edge_order = commands.add_parser("order", help="a layout's pins on one edge against the pin file")
    edge_order.add_argument("--edge", required=True, choices=("north", "south", "west", "east"))
    edge_order.add_argument("--layer", required=True)
    edge_order.add_argument("--pins", required=True, help="pin order, one port bit a line")
    edge_order.add_argument("--clearance", type=float, default=0.0,
                            help="um from a pin's centre line to a strap pair, at least")
    edge_order.add_argument("layout")
    args = parser.parse_args()
    if args.command == "order":
        return order(args.edge, args.layer, args.pins, args.layout, args.clearance)
    if args.command == "positions":
        print(f"# Generated by scripts/compare_pins.py positions --layer {args.layer} from {args.reference}")
        print("# pin layer x_um y_um width_um height_um status")
        print("\n".join(south_positions(args.reference, args.layer)))
        return 0
    return compare(args.reference, args.result)


if __name__ == "__main__":
    sys.exit(main())
