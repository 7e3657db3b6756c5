#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

CHECKS = {"setup_ss": "Setup at SS", "hold_ff": "Hold at FF", "hold_ss": "Hold at SS"}
CLASSES = {"macro": "Macro pins", "SI": "SI pins", "D": "D pins", "port": "Output ports", "other": "Other pins"}
FLOW_HEADER = ["endpoint", "kind", *CHECKS]
MIN_MATCHED = 0.95

# SIGN-OFF TABLES
# Each check is read from both modes at its corner, and an end pin keeps the smaller slack, because
# the flow times functional and shift paths together.
SIGNOFF_MODES = ("func", "shift")
SIGNOFF_SOURCES = {"setup_ss": ("SS", "max"), "hold_ff": ("FF", "min"), "hold_ss": ("SS", "min")}
SIGNOFF_ROWS = {
    "call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port", "reference",
    "register", "sdc", "sink", "slack", "width", "worst",
}
SIGNOFF_SLACK_TYPES = {"max": {"setup", "output setup"}, "min": {"hold", "output hold"}}


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no file {path}")
    with path.open() as stream:
        return stream.read().splitlines()


def read_flow(path):
    title = None
    kinds = {}
    slacks = {check: {} for check in CHECKS}
    header_seen = False
    for number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            title = title or line.lstrip("# ").strip()
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != FLOW_HEADER:
                raise Failure(f"{where}: header {fields} is not {FLOW_HEADER}")
            header_seen = True
            continue
        if len(fields) != len(FLOW_HEADER):
            raise Failure(f"{where}: {len(fields)} fields, {len(FLOW_HEADER)} expected")
        pin = plain(fields[0])
        if not pin or pin in kinds:
            raise Failure(f"{where}: empty or repeated endpoint {fields[0]}")
        kinds[pin] = fields[1] if fields[1] in CLASSES else "other"
        for check, text in zip(CHECKS, fields[2:]):
            if text == "-":
                continue
            try:
                slacks[check][pin] = float(text)
            except ValueError:
                raise Failure(f"{where}: slack {text!r} is no number") from None
    if not kinds:
        raise Failure(f"{path}: no endpoints")
    return title or str(path), kinds, slacks


def read_signoff_table(path):
    slacks = {"max": {}, "min": {}}
    worst = {}
    for number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if fields[0] not in SIGNOFF_ROWS:
            raise Failure(f"{where}: unknown row {fields[0]!r}")
        if fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in slacks:
                raise Failure(f"{where}: unparsed worst row")
            worst[fields[1]] = parse_ns(fields[2], where)
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in slacks or fields[2] not in SIGNOFF_SLACK_TYPES[fields[1]]:
            raise Failure(f"{where}: unparsed slack row")
        pin = plain(fields[5])
        slack = parse_ns(fields[4], where)
        side = slacks[fields[1]]
        side[pin] = min(slack, side.get(pin, slack))
    for side, pins in slacks.items():
        if not pins:
            raise Failure(f"{path}: no {side} slack rows")
        if side not in worst:
            raise Failure(f"{path}: no worst {side} row")
        # The rows must account for the run's own worst slack, or some were lost.
        if abs(min(pins.values()) - worst[side]) > 0.002:
            raise Failure(f"{path}: worst {side} slack of the rows {min(pins.values()):.3f} ps, "
                          f"the run's {worst[side]:.3f} ps")
    return slacks


def parse_ns(text, where):
    try:
        return float(text) * 1000.0
    except ValueError:
        raise Failure(f"{where}: slack {text!r} is no number") from None


def corner_folder(folder, mode, corner):
    """The run's folder of the corner in this role: SS, or the one name that starts SS_ such as SS_update."""
    modes = Path(folder) / "timing" / mode
    if (modes / corner).is_dir() or not modes.is_dir():
        return modes / corner
    names = sorted(path for path in modes.iterdir() if path.name.startswith(corner + "_"))
    if len(names) != 1:
        raise Failure(f"{modes}: {len(names)} folders for corner {corner}, not one")
    return names[0]


def read_signoff(folder):
    tables = {}
    slacks = {check: {} for check in CHECKS}
    for check, (corner, side) in SIGNOFF_SOURCES.items():
        for mode in SIGNOFF_MODES:
            path = corner_folder(folder, mode, corner) / "sta.tsv"
            if path not in tables:
                tables[path] = read_signoff_table(path)
            for pin, slack in tables[path][side].items():
                slacks[check][pin] = min(slack, slacks[check].get(pin, slack))
    return slacks


# STATISTICS
def percentile(values, share):
    if len(values) == 1:
        return values[0]
    cuts = statistics.quantiles(values, n=100, method="inclusive")
    return cuts[share - 1]


def summary(label, reference, compared, pins):
    matched = [pin for pin in pins if pin in compared]
    row = [label, str(len(pins)), str(len(matched))]
    if not pins:
        return row + ["-"] * 8
    row.append(f"{reference[pins[0]]:.1f}")
    if not matched:
        return row + ["-"] * 7
    differences = [compared[pin] - reference[pin] for pin in matched]
    row.append(f"{min(compared[pin] for pin in matched):.1f}")
    row += [f"{value:+.1f}" for value in (
        statistics.fmean(differences), statistics.median(differences), percentile(differences, 5),
        percentile(differences, 95), min(differences), max(differences))]
    return row


def check_rows(reference, compared, kinds, worst_count):
    ranked = sorted(reference, key=lambda pin: (reference[pin], pin))
    rows = [summary(f"Worst {worst_count}", reference, compared, ranked[:worst_count])]
    for kind, label in CLASSES.items():
        # A class is known only for endpoints that the flow table holds, so classes rank matched pins.
        of_class = [pin for pin in ranked if kinds.get(pin) == kind and pin in compared]
        rows.append(summary(f"{label}, worst {worst_count}", reference, compared, of_class[:worst_count]))
    rows.append(summary("Every endpoint", reference, compared, ranked))
    return rows


# RESTRUCTUREDTEXT
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def report(title, sources, names, reference, compared, kinds, worst_count):
    # names holds the compared side first, then the reference side
    reference_pins = set().union(*(set(pins) for pins in reference.values()))
    compared_pins = set(kinds)
    found = reference_pins & compared_pins
    share = len(found) / len(reference_pins) if reference_pins else 0.0

    lines = [heading(title, "="), ""]
    lines += [f"- {side}: {source}" for side, source in sources]
    lines += [
        f"- {len(found)} of {len(reference_pins)} {names[1]} endpoints ({100 * share:.1f}%) have a partner in "
        f"the {names[0]} table, {len(reference_pins - compared_pins)} have none and are skipped, and "
        f"{len(compared_pins - reference_pins)} endpoints of the {names[0]} table have no partner.",
        f"- Differences are {names[0]} less {names[1]}, in ps. Rows are ranked by {names[1]} slack.",
        "",
    ]
    header = ["Endpoints", "Taken", "Matched", f"Worst {names[1]}", f"Worst {names[0]}",
              "Mean", "Median", "P5", "P95", "Min", "Max"]
    for check, label in CHECKS.items():
        lines += [heading(label, "-"), ""]
        lines += [rst_table(header, check_rows(reference[check], compared[check], kinds, worst_count)), ""]
    text = "\n".join(lines)
    if share < MIN_MATCHED:
        raise Failure(f"{len(found)} of {len(reference_pins)} {names[1]} endpoints found a partner, "
                      f"under {100 * MIN_MATCHED:.0f}%\n\n{text}")
    return text


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description="Compare endpoint slacks of the flow with sign-off or "
                                                 "with an earlier stage's estimate.")
    parser.add_argument("--worst", type=int, default=300, help="endpoints ranked per row (default 300)")
    parser.add_argument("--out", help="also write the tables to this file")
    modes = parser.add_subparsers(dest="mode", required=True)
    signoff = modes.add_parser("signoff", help="a flow table against a sign-off run's sta.tsv files")
    signoff.add_argument("flow", help="table of timing_ends.tcl")
    signoff.add_argument("run", help="sign-off run folder, holding timing/{func,shift}/{SS,FF}/sta.tsv")
    stages = modes.add_parser("stages", help="an earlier stage's table against the final one")
    stages.add_argument("estimate", help="table of timing_ends.tcl for the earlier stage")
    stages.add_argument("final", help="table of timing_ends.tcl for the extracted final stage")
    arguments = parser.parse_args()
    if arguments.worst < 1:
        parser.error("--worst must be at least 1")

    try:
        if arguments.mode == "signoff":
            title, kinds, flow = read_flow(arguments.flow)
            text = report("Flow against sign-off", [("Flow", title), ("Sign-off", arguments.run)],
                          ("flow", "sign-off"), read_signoff(arguments.run), flow, kinds, arguments.worst)
        else:
            estimate_title, estimate_kinds, estimate = read_flow(arguments.estimate)
            final_title, _, final = read_flow(arguments.final)
            text = report("Stage estimate against the final extraction",
                          [("Estimate", estimate_title), ("Final", final_title)],
                          ("estimate", "final"), final, estimate, estimate_kinds, arguments.worst)
    except Failure as failure:
        print(f"correlate_timing: {failure}", file=sys.stderr)
        return 1

    print(text)
    if arguments.out:
        Path(arguments.out).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
