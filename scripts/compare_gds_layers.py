#!/usr/bin/env python3
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# Layers that a metal-only revision may change by default: the routing from M2 to M5 with its vias, and
# M1, which every new V1 via brings as its landing pad. Cells and their own M1 and V0 are in the cell
# views and stay as they are.
ALLOWED = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
TILE_UM = 50.0
SHOWN = 3


# LAYER NAMES
def read_layer_names(technology):
    """Names by (layer, datatype) from the technology's LEF/DEF layer map and its layer properties."""
    tree = ElementTree.parse(technology)
    by_number = {}
    by_name = {}
    for element in tree.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", element.text or ""):
            key = (int(layer), int(datatype))
            by_name.setdefault(name, key)
            by_number.setdefault(key, name)

    properties = tree.findtext("layer-properties_file")
    if properties:
        for element in ElementTree.parse(Path(technology).parent / properties).iter("properties"):
            source = re.match(r"(\d+)/(\d+)", element.findtext("source") or "")
            title = re.match(r"\s*\d+\s*/\s*\d+\s+(.*)", element.findtext("name") or "")
            if source and title:
                by_number.setdefault((int(source.group(1)), int(source.group(2))), title.group(1).strip())
    if not by_name:
        raise SystemExit(f"FAIL no layer map read from {technology}")
    return by_number, by_name


# LAYOUTS
def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL {path}: {len(tops)} top cells, one expected")
    return layout, tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


def compare_polygons(first, second, keys, threads):
    """XOR of the merged, flattened shapes of every layer, in tiles over the die."""
    processor = db.TilingProcessor()
    processor.dbu = first[0].dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", first[1].begin_shapes_rec(layer_index(first[0], key)))
        processor.input(f"b{number}", second[1].begin_shapes_rec(layer_index(second[0], key)))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("layer comparison")
    for region in results.values():
        region.merge()
    return results


def labels(layout, top, key):
    texts = db.Texts(top.begin_shapes_rec(layer_index(layout, key)))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer comparison of two GDS files")
    parser.add_argument("reference", help="the released GDS")
    parser.add_argument("revision", help="the GDS under check")
    parser.add_argument("--technology", required=True, help="KLayout technology file of the kit (.lyt)")
    parser.add_argument("--allow", nargs="*", default=ALLOWED, metavar="LAYER",
                        help="layers of the technology's layer map whose drawing may differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    names, numbers = read_layer_names(args.technology)
    unknown = [name for name in args.allow if name not in numbers]
    if unknown:
        raise SystemExit(f"FAIL allowed layers not in the layer map: {unknown}")
    allowed = {numbers[name] for name in args.allow}

    start = time.time()
    first = read_layout(args.reference)
    second = read_layout(args.revision)
    problems = []
    if first[1].name != second[1].name:
        problems.append(f"top cells differ: {first[1].name} and {second[1].name}")
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        problems.append(f"database units differ: {first[0].dbu} and {second[0].dbu}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    keys = sorted(layer_keys(first[0]) | layer_keys(second[0]))
    differences = compare_polygons(first, second, keys, args.threads)
    square_um = first[0].dbu ** 2

    # TABLE
    lines = [f"Layers of {args.revision} against {args.reference}", "",
             f"{'layer':>8}  {'name':22} {'rule':8} {'polygons':>9} {'area_um2':>11} {'labels':>7}  result"]
    held_failures = []
    changed = []
    for key in keys:
        region = differences[key]
        first_labels = labels(*first, key)
        second_labels = labels(*second, key)
        moved_labels = sum(((first_labels - second_labels) + (second_labels - first_labels)).values())
        rule = "may" if key in allowed else "held"
        differs = bool(region.count() or moved_labels)
        result = "same"
        if differs:
            result = "differs" if rule == "may" else "FAIL"
            changed.append(key)
        name = names.get(key, "unnamed")
        lines.append(f"{key[0]:>4}/{key[1]:<3}  {name:22} {rule:8} {region.count():9d} "
                     f"{region.area() * square_um:11.3f} {moved_labels:7d}  {result}")
        if differs and rule == "held":
            boxes = sorted(region.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
            where = ", ".join(str(polygon.bbox().to_dtype(first[0].dbu)) for polygon in boxes[:SHOWN])
            held_failures.append(f"FAIL held layer {key[0]}/{key[1]} {name} differs: {region.count()} polygons, "
                                 f"{region.area() * square_um:.3f} um2, {moved_labels} labels"
                                 + (f", first at {where}" if where else ""))

    lines.append("")
    allowed_text = ", ".join(f"{name} ({numbers[name][0]}/{numbers[name][1]})" for name in args.allow)
    changed_text = ", ".join(names.get(key, f"{key[0]}/{key[1]}") for key in changed)
    lines.append(f"May differ: {allowed_text}")
    lines.append(f"Differing layers: {changed_text or 'none'}")
    lines.extend(held_failures)
    if held_failures:
        lines.append(f"FAIL {len(held_failures)} held layers differ")
    else:
        lines.append(f"PASS no held layer differs, {len(changed)} allowed layers differ")
    lines.append(f"({len(keys)} layers compared in {time.time() - start:.0f} s)")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(report)
    return 1 if held_failures else 0


if __name__ == "__main__":
    sys.exit(main())
