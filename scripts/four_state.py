#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH_PASS = "four-state run passed"
TIMEOUT_S = 1800


def run(name, sources, simulator, out, seed):
    """Run the bench on one file list and return whether it passed."""
    for line in Path(sources).read_text().split():
        if not Path(line).is_file():
            print(f"FAIL four-state {name}: source {line} is missing")
            return False

    log_path = out / f"{name}.log"
    command = shlex.split(simulator) + ["-f", sources, f"+seed={seed}"]
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            log.write(f"{error}\n")
            status = "none"
    seconds = time.time() - start

    lines = log_path.read_text().splitlines()
    shown = [line for line in lines if " ns: " in line or line.startswith("ERROR") or " requests, " in line]
    for line in shown or lines[-5:]:
        print(f"  {line.strip()}")
    if status != 0 or BENCH_PASS not in lines:
        print(f"FAIL four-state {name}: simulation exit {status} after {seconds:.0f} s, see {log_path}")
        return False
    print(f"PASS four-state {name}: no output unknown from cycle A on ({seconds:.0f} s)")
    return True


def main():
    parser = argparse.ArgumentParser(description="Four-state run from power-up: no output unknown from cycle A on")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FILELIST",
                        help="a design view and the file list that builds it with the bench")
    parser.add_argument("--simulator", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for item in args.run:
        name, _, sources = item.partition("=")
        failed += not run(name, sources, args.simulator, out, args.seed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
