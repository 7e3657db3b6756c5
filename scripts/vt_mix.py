#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.32
# Cells without logic: taps, fill and decap.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    """Standard cells of a Verilog netlist or a DEF by threshold voltage."""
    vts = Counter()
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS")
        text = text[start:text.find("END COMPONENTS", start)]
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", text, re.M)
    else:
        masters = re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s", text, re.M)
    for master in masters:
        found = re.fullmatch(r"([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL|SRAM)", master)
        if found and not PHYSICAL.match(found.group(1)):
            vts[found.group(2)] += 1
    return vts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in netlists or layouts")
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF files")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share allowed")
    args = parser.parse_args()

    failed = 0
    for path in args.files:
        vts = count(path)
        total = sum(vts.values())
        if total == 0:
            print(f"FAIL {path}: no standard cells found")
            failed += 1
            continue
        share = vts["SL"] / total
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {path}: {total} cells, LVT {vts['L']}, RVT {vts['R']}, SLVT {vts['SL']} "
              f"({100 * share:.1f}%, limit {100 * args.limit:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
