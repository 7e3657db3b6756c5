#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LAYER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
VIA = re.compile(r"\)\s+(\w+)(?=\s|$)")
KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHAPE"}


class Layout:
    """A DEF split into its regular nets, by name, and the text around them."""

    def __init__(self, path):
        with open(path) as handle:
            lines = handle.readlines()
        starts = [index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)]
        ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
        if len(starts) != 1 or len(ends) != 1:
            raise SystemExit(f"FAIL {path} has no single NETS section")
        self.path = path
        self.before = lines[: starts[0]]
        self.after = lines[ends[0]:]
        self.nets = {}
        name = None
        for line in lines[starts[0] + 1: ends[0]]:
            match = re.match(r"    - (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                self.nets[name] = []
            elif name is None:
                raise SystemExit(f"FAIL {path}: text before the first net: {line.strip()}")
            self.nets[name].append(line)

    def write(self, path):
        with open(path, "w") as handle:
            handle.writelines(self.before)
            handle.write(f"NETS {len(self.nets)} ;\n")
            for block in self.nets.values():
                handle.writelines(block)
            handle.writelines(self.after)


def pins(block):
    text = "".join(block)
    return sorted(PIN.findall(text.split(" + ")[0]))


def wiring(block):
    text = " ".join(line.strip() for line in block)
    routed = text.find("+ ROUTED")
    if routed < 0:
        return set(), set()
    text = text[routed:]
    layers = set(LAYER.findall(text))
    vias = set(VIA.findall(text)) - KEYWORDS
    return layers, vias


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def first_difference(left, right):
    for number, (one, other) in enumerate(zip(left, right)):
        if one != other:
            return number, one.rstrip(), other.rstrip()
    number = min(len(left), len(right))
    return number, "".join(left[number:number + 1]).rstrip(), "".join(right[number:number + 1]).rstrip()


def splice(args):
    edited = Layout(args.edited)
    routed = Layout(args.routed)
    for name in read_names(args.nets):
        if name not in edited.nets or name not in routed.nets:
            raise SystemExit(f"FAIL net {name} is missing from {args.edited} or {args.routed}")
        if pins(edited.nets[name]) != pins(routed.nets[name]):
            raise SystemExit(f"FAIL net {name} has other pins in {args.routed}")
        if not wiring(routed.nets[name])[0]:
            raise SystemExit(f"FAIL net {name} is not routed in {args.routed}")
        edited.nets[name] = routed.nets[name]
    edited.write(args.out)
    print(f"Splice: wires of {len(read_names(args.nets))} nets from {args.routed} into {args.out}")
    return 0


def check(args):
    start = Layout(args.start)
    result = Layout(args.result)
    changed = set(read_names(args.nets))
    allowed_layers = set(args.layers)
    allowed_vias = set(args.vias)
    failures = []

    for part, left, right in (("head", start.before, result.before), ("tail", start.after, result.after)):
        if left != right:
            number, one, other = first_difference(left, right)
            failures.append(f"the {part} of the DEF differs at its line {number + 1}: '{one}' against '{other}'")

    held = 0
    for name, block in start.nets.items():
        if name in changed:
            continue
        held += 1
        if name not in result.nets:
            failures.append(f"held net {name} is missing")
        elif result.nets[name] != block:
            number, one, other = first_difference(block, result.nets[name])
            failures.append(f"held net {name} differs at its line {number + 1}: '{one.strip()}' against '{other.strip()}'")
    for name in result.nets:
        if name not in start.nets and name not in changed:
            failures.append(f"net {name} is new but not listed as changed")

    used = {}
    for name in sorted(changed):
        if name not in result.nets:
            failures.append(f"changed net {name} is missing")
            continue
        layers, vias = wiring(result.nets[name])
        if not layers:
            failures.append(f"changed net {name} has no wires")
        if layers - allowed_layers or vias - allowed_vias:
            failures.append(f"changed net {name} uses {sorted((layers - allowed_layers) | (vias - allowed_vias))}")
        for layer in layers | vias:
            used[layer] = used.get(layer, 0) + 1

    print(f"Held nets: {held} of {len(start.nets)} nets in {args.start} compared with {args.result}")
    print("Changed nets: " + ", ".join(f"{layer} {count}" for layer, count in sorted(used.items())) + " (nets using each)")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL held nets: {len(failures)} differences")
        return 1
    print(f"PASS held nets: {held} nets and the text outside the nets equal, {len(changed)} changed nets on "
          f"{', '.join(sorted(allowed_layers))} only")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splicing = commands.add_parser("splice", help="take the changed nets' wires from a routed scratch DEF")
    splicing.add_argument("--edited", required=True)
    splicing.add_argument("--routed", required=True)
    splicing.add_argument("--nets", required=True, help="file of the changed nets' names")
    splicing.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="every other net as in the start DEF")
    checking.add_argument("--start", required=True)
    checking.add_argument("--result", required=True)
    checking.add_argument("--nets", required=True, help="file of the changed nets' names")
    checking.add_argument("--layers", nargs="+", required=True, help="layers that the changed nets may use")
    checking.add_argument("--vias", nargs="+", required=True, help="vias that the changed nets may use")
    args = parser.parse_args()
    return splice(args) if args.command == "splice" else check(args)


if __name__ == "__main__":
    sys.exit(main())
