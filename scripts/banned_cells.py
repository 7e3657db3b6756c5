#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_masters(def_file):
    masters = Counter()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(2)] += 1
    if not masters:
        raise SystemExit(f"FAIL no components read from {def_file}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--kit", default="build/kit", help="folder of the updated kit")
    parser.add_argument("--none", action="store_true", help="fail on any banned instance")
    args = parser.parse_args()

    kit = Path(args.kit)
    banned = set((kit / "banned_cells.txt").read_text().split())
    replacements = {}
    for line in (kit / "replacements.txt").read_text().splitlines():
        words = line.split()
        replacements[words[0]] = words[1:]
    if not banned or set(replacements) != banned:
        raise SystemExit(f"FAIL {kit}: the ban list and the replacement table do not match")

    masters = read_masters(args.def_file)
    found = {master: count for master, count in masters.items() if master in banned}
    sequential = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
    print(f"{args.def_file}: {sum(masters.values())} instances, {sum(found.values())} of banned cells")
    print(f"{'cell':28} {'count':>6}  first replacement")
    for master in sorted(found, key=lambda name: (-found[name], name)):
        choices = replacements[master]
        print(f"{master:28} {found[master]:6d}  {choices[0] if choices else 'NONE'}")
    xp33 = sum(count for master, count in found.items() if "xp33" in master)
    slvt_sequential = sum(count for master, count in found.items()
                          if master.endswith("_SL") and sequential.match(master))
    print(f"xp33 instances {xp33}, SLVT sequential instances {slvt_sequential}")

    unmatched = sorted(master for master in found if not replacements[master])
    if unmatched:
        print(f"FAIL {len(unmatched)} banned cell types without an allowed cell of the same function: {unmatched}")
        return 1
    if args.none and found:
        print(f"FAIL {sum(found.values())} banned instances remain")
        return 1
    print("PASS" if args.none else "PASS every banned cell type has an allowed replacement")
    return 0


if __name__ == "__main__":
    sys.exit(main())
