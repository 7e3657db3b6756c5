#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def read_run(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise SystemExit(f"FAIL {path} is missing")
    report = json.loads(path.read_text())
    figures = report.get("figures")
    if not figures:
        raise SystemExit(f"FAIL {path} has no figures")
    return report.get("verdict", "?"), figures


def shown(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="Sign-off figures of two runs side by side")
    parser.add_argument("--column", nargs=2, action="append", metavar=("TITLE", "RUN"), required=True,
                        help="a column title and a sign-off run folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = [(title, *read_run(folder)) for title, folder in args.column]
    names = []
    for _, _, figures in runs:
        names += [name for name in figures if name not in names]

    # TABLE
    rows = [["figure"] + [title for title, _, _ in runs]]
    rows.append(["verdict"] + [verdict for _, verdict, _ in runs])
    for name in names:
        rows.append([f"``{name}``"] + [shown(figures.get(name)) for _, _, figures in runs])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(names)} figures of {len(runs)} runs in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
